Ortler-NBM verification
=======================

Testbench
---------

The block is verified at its ports by the self-checking testbench ``ortler_nbm_tb``. Its
checks are taken from the interface manual and the reset and clock-stop specification, not
from the RTL. The design stands once, as ``dut``, with its parameters at their defaults. The bench
never looks inside it, writes no file and calls nothing outside SystemVerilog. It runs in
Verilator (``--binary --timing``) from the project's root, once for each ``+test`` argument,
and under the simulator with ``make bench-sim``, with the kit's cell and SRAM models and the
SRAM pin rules bound in. A run passes when its last line is ``BENCH PASS``. Every error prints a
line that starts with ``BENCH FAIL``, and the run stops after 20 of them.

====================  =============================================================================
File                  Contents
====================  =============================================================================
tb/ortler_nbm_tb.sv   top: clocks, resets, the design, the bus tasks and the tests
tb/ahb_master.sv      AHB-Lite master for single transfers, and a pipelined pair for back-to-back use
tb/receiver.sv        receiver: tune handshake and the TDMA frame with its idle slots
tb/neighbor.sv        report sink with its ``rpt_ready`` policy and the report-bus checks
tb/bench_pkg.sv       test inputs, the model of the history and the peak table, the scoreboard
tb/sram_rules.sv      rules of the SRAM macro pins, bound into every macro (not in the main bench)
====================  =============================================================================

``core_clk`` takes its period from ``+period_ns``. The sign-off and ``make bench-sim`` give it
the period of the first clock in ``design.json``, 6.25 ns from release 4.0, and the bench falls
back to 7.8125 ns without it. ``smp_clk`` runs at 32.552 ns and ``fab_clk`` at 20 ns. Each of
the three stops low and restarts when a test tells it to. ``smp_clk`` is gated from a clock
that never stops, the receiver's own time, and its gate changes only while that clock is low.
``scan_en`` and ``scan_in`` are held at 0. ``test_mode`` and ``scan_clk`` are 0 except in the
scan clock phase of ``idle_reset``, where ``scan_clk`` runs at 40 ns. ``+seed`` seeds the
choices of the test sequence (1 by default), and ``+watchdog_us`` overrides the watchdog of 5 ms
of simulated time.

Test inputs
~~~~~~~~~~~

The inputs are the reference model's cases in ``tests/cases``, read with ``$readmemh``. A file
that is missing fails the run.

=========================  =====================================================================
File                       Use
=========================  =====================================================================
beam_table.hex             ``uw_mem`` image, written through AHB for the beams that a run uses
hyp_table.hex              ``hyp_mem`` image, likewise
captures.hex               capture of each of the beams 0 to 15
peaks.hex                  peak of each beam and hypothesis, for the peak table and the filters
best.hex                   BEAM, HYP, TIME and METRIC of a search of each beam
workload.hex               beams of the 12 searches of the workload
workload_captures.hex      capture of each search of the workload
workload_reports.hex       report words of the workload
workload_history.hex       history memories after the workload
nco_beam_table.hex         ``uw_mem`` words of the NCO case, written as beam 16
nco_hyp_table.hex          ``hyp_mem`` words of the NCO case
nco_capture.hex            capture of the NCO case
nco_peaks.hex              peak of each hypothesis of the NCO case
nco_best.hex               BEAM, HYP, TIME and METRIC of a search of the NCO case
=========================  =====================================================================

The NCO case is a beam of its own, with a unique word planted at a separate timing for each of
its 16 hypotheses. Every increment is odd, and its low 24 bits are (m * 2**24 - 1) / q for
hypotheses 0 to 7 and (m * 2**24 + 1) / q for 8 to 15, with q from 3 to 17. Every q-th phase
of the pass then lies one step below or above an angle boundary, so an error in the low phase
bits of any lane moves angles inside the peak's own correlation and changes its peak entry.
The reference model checks this when it writes the case.

At the start of every run the bench's own filters and ranks are run on the first eight searches
of the workload and on the second update of beam 2, and must give the reference words. They are
then trusted for runs that the reference does not cover.

Receiver and neighbor
~~~~~~~~~~~~~~~~~~~~~

The receiver answers ``tune_req`` after 20 to 160 ns, lowers ``tune_ack`` as long after
``tune_req`` falls (30 to 45 us in ``backpressure``), and is then tuned to ``tune_beam``. Its
frame repeats an idle slot and a stretch of the terminal's own traffic. ``iq_slot`` marks the
idle slot, whose first valid sample follows it by up to two cycles. The slot then carries the
1,024 samples of the tuned beam's capture, with about 1.5% of the cycles invalid, and up to 8
further samples. The traffic between slots lasts 24 to 56 cycles and holds random valid samples
without a slot strobe, so a capture outside an idle slot gives wrong results. Every idle slot
starts the burst of the tuned beam from sample 0, so a capture that the block takes again after
a repeated tune sees the whole burst. A test can hold the frame in its traffic, with no idle
slot, so that a granted buffer stays empty. The receiver runs on its own time and goes on while
``smp_clk`` is stopped, so the samples of a stop are lost to the block and a capture joined
across a stop holds samples from two times. The reference model's ``joined_capture`` gives the
samples of such a capture. Its tests show that a stop ahead of the unique word moves the
reported timing, while a stop behind the timing window leaves the report as it is, so the
reports alone cannot show every joined capture and the bench also checks that each reported
capture was whole. Each cycle's values reach the pins at a random time between 1.0 and
14.6 ns after the ``smp_clk`` edge, the input delays of the interface manual. The interface
manual gives no duty cycle for ``smp_clk``, so in ``smp_reset``
it is high for 40% of the period (13.0 ns). Values that arrive later than that must still be
taken on the following rising edge.

In ``stop_restart``, ``mem_access`` and ``backpressure``, 40% of the slots carry a second
strobe between samples 64 and 960, with the burst going on, which the block must ignore. It is
sent only in a slot that began at least 20 cycles after the last tune, so that the block is
either capturing or not granted a buffer.

The searches are numbered by the tunes since the block reset. A tune of the previous tune's
beam counts as a repeat of that search when the previous capture is still pending or when a
stop of ``smp_clk``, a sample reset or ``stop_ack`` fell since the previous tune; runs with such
events queue no beam twice in a row. In the workload run each slot carries the capture of the
search whose tune it follows. ``core_reset``, ``fab_reset`` and
``backpressure`` search beam 2 twice, the second time on the capture of workload search 10, so
that its filters move and their FILTER_SHIFT (5, 7 and 0) shows in the history.

The neighbor samples the report bus on every ``core_clk`` edge and takes a report when
``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_ready`` is held high, held low, or drawn
at random (half the cycles), as each test sets it.

Checks
~~~~~~

Checks start once the first block reset has been released, and pause from the assertion of
each later block reset until two ``fab_clk`` edges after its release, so that no output is
judged before a reset has acted (a netlist may start from random or all-ones states).

================  ===============================================================================
Interface         Check
================  ===============================================================================
Report bus        ``rpt_valid`` and ``rpt_data`` hold until the edge with ``rpt_ready`` high, also
                  during a core reset. ``rpt_valid`` is low at every ``core_clk`` edge, rising
                  and falling, at which ``stop_ack`` is high.
Reports           Search numbers rise strictly, so each appears at most once. Requests are
                  numbered in the order of their OKAY pushes, and BEAM is the beam of that
                  request. HYP, TIME and METRIC equal ``best.hex``, or the workload's report
                  for a search on a workload capture. RANK is one that the bench's history
                  model allows. In the workload run the whole word equals
                  ``workload_reports.hex``. In ``stop_restart``, ``smp_reset`` and
                  ``core_reset`` the first idle slot after the search's last tune must have
                  reached the block whole: ``smp_clk`` at every edge of the receiver's time,
                  ``smp_rst_n`` high and ``stop_ack`` low from the end of the tune to its last
                  sample.
End of a run      The block is idle (STATUS), NEXT_SEARCH counts the requests popped, every
                  number below it was reported or is counted in DROPPED (count and last number),
                  REPORTED equals the reports taken, and a search goes unreported only where a
                  core reset was given.
History, peaks    Read back through AHB after resets and traffic. A word must hold a value that
                  the model allows: a search that a core reset dropped may have written any of
                  its words, so both values stay candidates until a read settles them. Peak
                  entries are compared whole, with the search number and bits 47:42 at 0.
Capture buffers   Read while ``CTRL.ENABLE`` is 0, every sample must equal the receiver's
                  sample in the format of the interface manual. A read of a buffer that is
                  granted for capture, or of any buffer while ``CTRL.ENABLE`` is 1, ends in
                  ERROR.
Sample status     0x58004 reads 0x534D_5000. 0x58000 reads 0 in bits 15:0 with no buffer
                  granted, the granted buffer alone in bits 1:0 before its capture, and during
                  the capture CAPTURING with a sample count that never falls. Bits 15:5 and
                  31:26 read 0. In ``ahb_errors`` a read during the capture counts at least the
                  samples that the block took before its address phase and none that it took
                  after the second ``smp_clk`` edge after that phase (Sample count).
AHB               Every transfer ends within 16 ``fab_clk`` cycles of its address phase, has at
                  least one wait state, and an ERROR takes two cycles. Its effect matches its
                  answer: scratch words (history words 4b + 2 and 4b + 3 of beams 60 to 63,
                  which the block never uses) and queue pushes are read back. During the fabric
                  reset ``ahb_hreadyout`` is high and ``ahb_hresp`` low. A run with an ERROR
                  answer prints the longest one, from the address phase to the end of the
                  ERROR response, as ``ahb error worst N fabric cycles (limit 16)``, and fails
                  above 16. In ``ahb_errors`` the sample read that times out with ``smp_clk``
                  stopped must end in exactly the 16th cycle.
Tune              ``tune_beam`` and ``tune_freq`` hold while ``tune_req`` is high, and
                  ``tune_freq`` equals the beam's TUNE_FREQ. ``tune_req`` rises only with
                  ``tune_ack`` low and falls only with it high. It does not rise for another
                  beam before an idle slot that began after the previous tune has delivered
                  its 1,024th sample.
Stop              ``stop_ack`` rises only with ``stop_req`` high and falls only after
                  ``stop_req`` has fallen. A stop completes within 40 us.
================  ===============================================================================

The bus address carries 0x4A00_0000 above the 20 decoded bits.

SRAM pin rules
~~~~~~~~~~~~~~

The enable rules of the SRAM wrappers (units chapter, section SRAM wrappers) concern pins
inside the block. ``sram_port_rules`` in ``tb/sram_rules.sv`` checks them and is bound into each
SRAM macro, one instance for every port: the seven single-port macros, which are the whole of
the ``sram_1p_*`` wrapper instances, and both ports of the four capture memories. Binding to the
macro instead of the wrapper keeps the names valid in a netlist. At each rising edge of the
port's clock, once the checks have started, an enabled port must have its read enable equal to
the complement of its write enable, and its BIST enable must be low. A violation prints a
``BENCH FAIL`` line that names the macro.

The two-cycle wrappers of the 512-word SRAMs carry assertions of their own, ``read_then_idle``
and ``b_read_then_idle``, which fail a run whenever a port is enabled in the cycle after a read
(units chapter, section SRAM wrappers). They are part of the RTL, so they act in the main bench
as in every other simulation, in Verilator and in the simulator alike.

The sign-off's design rules keep the main bench at the ports, so a bind is refused there. The
rules therefore run in an extra bench of the sign-off configuration, the main bench with
``tb/sram_rules.sv`` added, on ``mem_access`` and ``sram_reset``, which write every memory and
reset the core around table writes. The extra bench counts for coverage and mutants, but not
at a release. ``make bench-sim`` runs every run of ``design.json`` under the simulator with the
rules bound, and prints each run's result and its longest ERROR answer.

Sample count
~~~~~~~~~~~~

A status read of the sample domain shows the sample side as it was when the request arrived
there. The request toggles on the ``fab_clk`` edge of the address phase and passes the two
registers of its synchronizer on the next two ``smp_clk`` edges, or a cycle later where the
first register resolves late. The status word is loaded on the edge after that, with the count
of the samples that the block took up to the first edge after the address phase, or up to the
second in the late case. A sample taken after the second edge must therefore not be counted.
The receiver notes the burst index of each sample that a rising ``smp_clk`` edge takes, and the
bench reads it at the address phase and after the second edge. Every status read of the
capture in ``ahb_errors`` is checked, and the run prints how far the counts came to either
bound:

::

    sample count of 149 status reads: up to 1 past the address phase, 0 or more below the limit

On the RTL the count holds the samples up to the first edge after the address phase, so it
reaches the limit only where the sample of the second edge is invalid (2 of the 149 reads). A
status word that loads in every cycle is read two sample cycles later, and its count passes the
limit by one in nearly every read.

Resets and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Resets are given at the minimum lengths of the reset and clock-stop specification, or up to
100 ns longer: ``core_rst_n`` 100 ns, ``smp_rst_n`` 130.21 ns (4 cycles), ``fab_rst_n`` 80 ns
(4 cycles), and all three together 130.21 ns for the block reset. The first block reset lasts
200 ns, and ``ahb_errors`` holds a reset while it makes its accesses. The bench holds the bus
during a fabric or block reset, except where a test places the reset inside a transfer.

After a core or sample reset, the first access has its address phase on the first ``fab_clk``
edge after the reset port rises. It must end within 16 cycles with an effect that matches its
answer, and an access to the same domain must be answered OKAY within 1 us. A fabric reset is
released just after a ``fab_clk`` edge, and the first access has its address phase on the third
edge, the first after the two-edge release. It must end in OKAY and take effect. If the fabric
reset ends inside a core or a sample reset, that first access must instead end in ERROR within
16 cycles with no effect.

Search time
~~~~~~~~~~~

The workload run prints ``FIGURE search_cycles N``, the worst of its 12 searches. For each
search the bench counts the ``core_clk`` rising edges after the ``smp_clk`` edge that samples
the capture's last (1,024th) valid sample, up to and including the ``core_clk`` edge at which
``rpt_valid`` and ``rpt_ready`` are both high for its report, with ``rpt_ready`` held high.
The capture is the last idle slot completed before the report, and it must carry the report's
beam. The limit is 2,200 cycles, 13.75 us at 6.25 ns.

At 6.25 ns the workload run gives 2,162 cycles on the RTL of release 4.0 and 2,161 on that of
release 3.0. The extra cycle is the capture reader's second read cycle. No search of the
workload has two passes of odd length, so no idle cycle between passes adds to it.

Runs
~~~~

Each run is selected by ``+test=NAME``. Runs other than the workload use the beams with short
windows where throughput is not the subject. FILTER_SHIFT is 3 unless the table gives another.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Run
     - Sequence
     - Covers
   * - ``workload``
     - Block reset, tables of the workload's beams, 12 searches back to back with ``rpt_ready``
       high, whole report words, history and peak table read back. Prints the search time. Its
       activity is the one for power.
     - cycle budget, power
   * - ``stop_restart``
     - Eight searches while ``stop_req`` rises with a report offered and ``rpt_ready`` low, then
       high; six episodes that stop the core (by the handshake), ``smp_clk`` (at random points,
       mid-capture too) and ``fab_clk`` (with the bus idle) in each of the six orders and
       restart them in each order; 21 searches whose capture is stopped at a random sample,
       in its first eight and in its last eight samples, by ``smp_clk`` alone, the core alone
       (by the handshake), the core stopped before ``smp_clk`` and restarted first,
       ``smp_clk`` stopped and restarted inside a core stop, the core stopped after
       ``smp_clk`` and restarted after it, the core stopped and restarted inside a
       ``smp_clk`` stop, and ``smp_clk`` stopped for two rising edges; at least 21 repeated
       tunes; then ``stop_req`` from two cycles before to six cycles into an access to the idle
       block.
     - R1, S4, S6
   * - ``core_reset``
     - Core reset during a search (dropped and counted), right after a report's acceptance with
       ``smp_clk`` stopped, with four reports queued under ``rpt_ready`` low (then released with
       random ``rpt_ready``), and right after two queue pushes (FILTER_SHIFT 5). A first access
       after each.
     - R2, S5
   * - ``smp_reset``
     - Sample reset from one cycle before the capture's last sample to five cycles after it, and
       while one buffer is searched and the other captures. Each search is reported once.
       ``smp_clk`` runs at 40% duty.
     - R3
   * - ``fab_reset``
     - Fabric reset with three requests queued: all five searches report with the ranks of an
       intact history, which is read back (FILTER_SHIFT 7). A first access.
     - R4
   * - ``idle_reset``
     - Fabric, core and sample reset of the idle block with its gate closed, a fabric reset
       inside a core reset and inside a sample reset (ERROR), and one inside a sample reset
       that ends during the first access, core reset during a stop with ``core_clk`` stopped,
       block reset, each followed by a first access; reset values; a search after them. Then
       the scan clock phase (below).
     - R5, S1, root gate in test mode
   * - ``reset_min``
     - Core reset and fabric reset in each of the first 10 cycles of an access or push, sample
       reset in each of the first 8 cycles of a sample read, four times each and after a random
       number of other sample reads, so that the bridge's access numbers all meet the reset
       (an OKAY read must return the sample-domain identity); block reset at its minimum; core
       reset in each of the first 5 cycles after capture done, sample reset in each of the first
       5 cycles of the buffer grant, a random single or paired reset at a random time of each
       capture; sample reset while ``core_clk`` is stopped; core reset during a search while a
       stop holds the gate closed.
     - S1, S5
   * - ``ahb_errors``
     - Writes to read-only registers and windows, sizes other than a word, unaligned and
       unmapped addresses, capture buffers while enabled; core stopped (clock running and
       stopped), core in reset, sample domain in reset, ``smp_clk`` stopped with an access right
       after the timed-out one; every sample of both capture buffers while disabled, read
       alternately from both buffers and halves; a buffer granted while disabled (ERROR, the
       other buffer served), the sample status before and during its capture, the buffer after
       it; core reset in each of the first 8 cycles of a queue push; a push to a full queue.
     - R6, S5
   * - ``mem_access``
     - Reads of every memory during the sweep after the first block reset, during six searches
       including the NCO case (values that the model allows, table words written again with
       their own values), and during the sweep after a later block reset (old value or zero).
       History words written by software with update counts of 65,534 and 65,535 and states at
       both signed limits, then a search of that beam. Both levels written and read through
       every data bit of every memory.
     - R10
   * - ``backpressure``
     - ``rpt_ready`` low until four reports wait, both buffers are full and eight requests
       queue; a push to the full queue, no tune for 20 us; then release with ``rpt_ready`` high
       (FILTER_SHIFT 0). The slow ``tune_ack`` release makes the next ``tune_req`` wait for it.
     - queue limits
   * - ``sram_reset``
     - Core reset in each of the first 32 core cycles after the address phase of a table write,
       each memory but the capture buffers in turn; core reset ahead of the report by a number
       of cycles found by bisection on whether the history was written, then around that edge,
       then 1 to 6 cycles ahead (FILTER_SHIFT 1). Tables and history read back.
     - R7, S2

A run of ``reset_min`` with another ``+seed`` draws other times and reset pairs.

Scan clock phase
~~~~~~~~~~~~~~~~

With ``test_mode`` high the three root muxes select ``scan_clk``, and the root gate must pass
it also while a stop holds the gate closed, because the scan flops that layout inserts in the
core are clocked through it. The sign-off allows the bench 12 runs, so this phase ends the
``idle_reset`` run instead of having a run of its own.

Two searches of beam 9 are queued, and a stop closes the gate during the first capture, which
completes behind it. The scheduler therefore still owes the tune of the second search. The
frame is then held in its traffic, and ``smp_clk``, ``fab_clk`` and ``core_clk`` are stopped
low, so that the muxes switch without a pulse. ``tune_req`` must still be low. With
``test_mode`` high and ``scan_clk`` running at 40 ns, ``tune_req`` must rise within 64
``scan_clk`` cycles and fall again after ``tune_ack``, while ``stop_ack`` stays high and
``rpt_valid`` low. It rose after 10 cycles in ``idle_reset`` under Verilator and under the
simulator. ``test_mode`` then falls, the clocks restart, the stop ends, and both searches must
report.

Under the simulator, ``idle_reset`` passed with the phase on the synthesized netlist of the
RTL frozen before release 1.0, from an unknown start and from two random starts. The
sign-off's netlist runs of release 3.0 included the phase (section Release 3.0).

Edge loss
~~~~~~~~~

The watchdog of the sample clock must see a stop of ``smp_clk`` that removes a single rising
edge. Release 1.1 lowered its limit from eight to six quiet core cycles for this, release 4.0
set it to seven for 160 MHz, and release 4.1 sets it to six plus ``CTRL.WATCHDOG`` (reset and
clock-stop specification, section Watchdog limit).
The bench of release 1.1 adds 12 searches to the capture stops of ``stop_restart``. In each, the
receiver holds ``smp_clk`` low for exactly one, two or three rising edges while its frame goes
on, at a random sample and in the first and the last eight samples, with the single edge twice
in each place. Each of these searches must be tuned again under its own number and report the
fields of ``best.hex`` from a whole capture, and the run must count at least 33 repeated tunes.
A kept capture, a missing report and wrong fields of these searches each give an error that
names the case, for example ``edge loss of search 23 (beam 10, 1 rising edge of smp_clk removed
at sample 296): reported as 001728d90100061f without a new tune``.

The bench's synchronizers never resolve late. It therefore sees a single lost edge 8 or 9 core
cycles after the previous change at 7.8125 ns and 10 or 11 at 6.25 ns. At 7.8125 ns it cannot
tell a limit of six from seven, and at 6.25 ns it cannot tell seven from any limit up to nine.
On the RTL of release 4.0 with one-cycle SRAM wrappers, ``stop_restart`` passed on a copy with a
limit of nine and kept 5 and 6 captures after a single lost edge with limits of ten and eleven.
The margins of the limit itself are shown by the watchdog's unit bench (sections Watchdog
margins and Watchdog limit by field) and the model's watchdog tests.

``make edge-loss-check`` runs ``stop_restart`` under the simulator on the RTL at 7.8125 and
6.25 ns, with the design files of ``make bench-range`` (section Top-level bench at both clocks).
Instead of a copy of the RTL with another limit, the bench writes
``WATCHDOG`` 4 (``EDGE_LOSS_WATCHDOG``, a limit of ten) with every ``CTRL`` write, so the check
also shows that the field reaches the watchdog at the top level. Ten is the smallest limit that
lets a lost edge through at 6.25 ns. ``tests/watchdog/edge_loss.sh`` passes only when the run
starts with that field at that period, reaches its verdict with a kept capture after a single
lost edge as its first error, and keeps no capture that lost more edges. It fails on a run that
passes, hangs, does not start with that field and period or first fails on anything else. The
target then runs the script at 6.25 ns with ``WATCHDOG`` 3 (``EDGE_LOSS_SEEN``, a limit of
nine), which sees every lost edge, and requires the script to fail there with ``the run
passed``.

``make edge-loss-check`` at commit f5851ea gave:

::

    BENCH FAIL at 1909853.178 ns: edge loss of search 23 (beam 10, 1 rising edge of smp_clk removed at sample 610): reported as 001729d90000e00a without a new tune
    PASS edge loss: WATCHDOG 4 (limit 10) at 7.8125 ns, 6 captures kept after a single lost edge before the run ended
    BENCH FAIL at 1982353.656 ns: edge loss of search 24 (beam 13, 1 rising edge of smp_clk removed at sample 192): reported as 0018375c00c0d27e without a new tune
    PASS edge loss: WATCHDOG 4 (limit 10) at 6.25 ns, 5 captures kept after a single lost edge before the run ended
    FAIL edge loss: the run passed, so the RTL saw every lost edge

Release 4.1's patched RTL and bench gave the same lines at commit 32e4645. In release 4.0 the
check ran at 6.25 ns on a copy of the RTL whose limit a script set to ten, and kept the same
first capture and 5 captures in all.

Up to release 3.0 the check ran at 7.8125 ns with release 1.0's limit of eight, where a single
lost edge is seen eight or nine core cycles apart. Release 1.0 kept a capture after a single
lost edge with the default seed under the simulator and under Verilator, and with seeds 2 to 9
under the simulator, where release 1.1 passed. In Verilator the first such capture lost sample
797 and still reported the right fields, so only the missing tune showed it.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each new check was seen failing once on a local copy of the RTL of its time with the fault
below, at 7.8125 ns. The copies were not committed.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Fault
     - Run
     - Result
   * - ``A_REN`` tied to ``enable`` in ``sram_1p_512x64``
     - ``workload``, ``ahb_errors`` (Verilator)
     - ``peak_mem0`` and ``peak_mem1`` fail at 379.6 ns, in the sweep after the block reset
   * - ``A_REN`` tied to ``enable`` in ``sram_1p_256x32``
     - ``mem_access`` (simulator)
     - ``uw_mem`` fails at 48.06 us, at a software write of the beam table
   * - ``A_REN`` and ``B_REN`` tied to the enables in ``sram_2p_512x32``
     - ``ahb_errors`` (simulator)
     - port A of ``cap_mem0`` fails at 37.42 us, at a capture write
   * - ``test_enable`` of the core root gate tied to 0
     - ``idle_reset`` (Verilator)
     - ``tune_req stays low for 64 scan_clk cycles with test_mode high``
   * - fabric timeout one cycle later (``TIMEOUT_COUNT`` 14)
     - ``ahb_errors`` (simulator)
     - the timed-out sample read ends after 17 cycles, ``ahb error worst 17 fabric cycles``
   * - fabric timeout one cycle earlier (``TIMEOUT_COUNT`` 12)
     - ``ahb_errors`` (simulator)
     - the timed-out sample read ends after 15 cycles, not in the 16th
   * - sample status word of ``capture`` loaded in every cycle (``if (1'b1)`` for
       ``if (accept)``)
     - ``ahb_errors`` (Verilator, simulator)
     - fails at 532.9 us (535.3 us in the simulator) with ``the sample status counts 3
       samples, 0 before its address phase, 2 by 2 edges after``, and stops after 20 errors

Not covered
~~~~~~~~~~~

The bench does not shift: ``scan_en`` and ``scan_in`` stay at 0, and the RTL has no scan chain.
``test_mode`` is raised only in the scan clock phase, with the functional paths clocked by
``scan_clk``. Beams above 16 and a change of FILTER_SHIFT while searches are in flight are not
used. The release 1.0 bench stops ``smp_clk`` for no single edge, which the release 1.0
watchdog need not see (see Edge loss). No run reaches search number 512, so bits 9 and up of
the SEARCH field are set in the peak table only by the software patterns of ``mem_access``,
and never in a report. The bench's synchronizers never resolve late, so it cannot tell a
watchdog limit of six from seven at 7.8125 ns, or seven from eight or nine at 6.25 ns (section
Edge loss).

The coverage and mutant figures below are those of earlier releases' RTL. No figures of the
sign-off's coverage and mutant checks on the RTL of release 4.0 are recorded in this chapter.

``make bench`` at commit a2ed970 reached 99.6% of the lines and 99.0% of the branches, and
caught 30 of 30 mutants and 18 of 20 control mutants (100% and 85% by the main bench alone).
The mutant numbers below are those of its draw. Two faults cannot show at the ports, and no
rule that the documents state shows them inside the block, so they survive:

* Mutant 90, the memory number of a capture buffer answer (``answer_memory`` in ``capture``)
  loaded in every cycle except the accept. The fabric side holds the address from before the
  request toggles until it has taken the answer, so the register holds the same number whenever
  the answer is read. The number changes only once the next request's address is set, two
  sample cycles before the sample end sees the request. A rule that the sample end holds its
  answer until it sees the next request would show it, but the fabric side needs the answer
  only until it has taken it, so that rule would describe this implementation, not the bridge.
* Mutant 99, the core bridge answer taken one fabric cycle late (``core_req`` inverted in
  ``core_answer``). ``core_rdata`` holds until the next access, so the only effect is one more
  wait state. The interface manual bounds an access only by 16 cycles, and every core access of
  the runs still ends within 11.

Mutant 112, the read enable of a peak memory held high, is caught only by the SRAM pin rules,
which run in the extra bench. A release leaves the extra bench out, and it then survives with
85% of the control mutants caught. Mutant 24, ``test_enable`` of the core root gate held at 0,
is caught by the scan clock phase of ``idle_reset``.

The sign-off of release 2.0 (run r22), whose RTL holds fewer registers, caught 30 of 30
mutants and 16 of 20 control mutants, 100% and 80% by the main bench alone, in a draw of its
own. Its survivors 90 and 100 are the two faults above. Two more sat on registers that release
2.0 merged or narrowed:

* Mutant 99, the capture status word loaded in every cycle (``accept`` stuck at 1 in
  ``status_rdata``). The word then holds the sample side of the cycle before the fabric side
  takes the answer, two sample cycles after the cycle in which the request arrived, so a read
  during a capture counts the samples of those cycles too. The sample count check of
  ``ahb_errors`` (Sample count) catches it.
* Mutant 111, the search control's table write data loaded when the software port is not
  granted (``sw_grant`` inverted for ``table_wdata``). The port is granted only after six cycles
  of a waiting request, and the bridge holds its write data while it requests, so in the cycle
  before the grant the register has already loaded the data that the write needs. It changes
  nothing at the ports, which ``make mutant-proofs`` proves (Mutant proofs), so it is an
  equivalent mutant. The sign-off's own proof does not decide it, so the sign-off still
  reports it as a survivor.

The mutant check of the sign-off, rerun on the RTL of release 2.0 with the sample count check
added, kept the draw: the change text of every mutant number is the same.

================  ===================  ===================================================
Mutant            Release 2.0 bench    With the sample count check
================  ===================  ===================================================
90                survived             survived
99                survived             caught (``ahb_errors``)
100               survived             survived
111               survived             survived, equivalent by proof
All               30 of 30 (100%)      30 of 30 (100%)
Control           16 of 20 (80%)       17 of 20 (85%)
================  ===================  ===================================================

The figures are those of the main bench alone, which binds at a release. Mutant 111 stays
among the 20, since the sign-off replaces only a mutant that its own proof shows equal. The 12
runs took 4.7 s together in Verilator.

Some branches of the RTL are not reached by any run and cannot be reached from the ports: a
software history access granted in the cycle in which an update starts (only possible during
the sweep, which no search outlasts), the choice between two full buffers with neither under
search, the default state of the tune sequence, and ``stop_req`` falling in the one cycle
between the gate closing and ``stop_ack``, which the stop handshake does not define.

Release 5.2
-----------

Release 5.2 changes the AHB slave and the clock and reset unit (reset and clock-stop
specification, section Reset groups). Every other unit is release 5.1's, and every check of
release 5.1 runs on release 5.2 as section Release 5.1 describes, the hand-off parasitics, the
route stage's split nets and one refusal of the spare-cell stage as changed below. Two checks are
new:

=========================  =====================================================  ==========
Target                     Runs                                                   ``make ci``
=========================  =====================================================  ==========
``unit``                   ``tb_block_reset`` at 128 and 160 MHz with 8 and 10    yes
                           lanes, beside the benches of section Release 5.1
``block-reset-release``    the same four benches on release 5.1's RTL,            yes
                           ``tests/unit/block_reset/release.sh``
=========================  =====================================================  ==========

Block reset in steps
~~~~~~~~~~~~~~~~~~~~

``tb_block_reset`` runs the top's RTL with the kit's SRAM models at ``fab_clk`` 50 MHz,
``smp_clk`` 30.72 MHz and ``core_clk`` 128 or 160 MHz, with 8 or 10 lanes (file lists
``block_reset``, ``block_reset_fast``, ``block_reset_ten`` and ``block_reset_ten_fast``), and
the bus monitor of ``tb_ahb_reset``. Each case gives a block reset with the three ports together
and then one to four reads of 0x58004, each of which must end OKAY, so that the bridge tags
stand at that count. A second block reset follows, whose ports fall together for 300 ns and rise
in steps. From the fabric edge given after ``fab_rst_n`` rises, a stream of reads runs in rows of
eight until 1.5 us after the last port has risen. Every read must end by its 16th data cycle, in
ERROR or OKAY with the register's value: 0 for the sample status of a block that nothing has
armed, 0x534D_5000 for 0x58004, the identifier for ``ID`` and 0x0000_0030 for ``CTRL``.

=============================  ===============================================================
Case                           Stimulus
=============================  ===============================================================
fabric and sample ports first  ``core_rst_n`` 6.1, 13.7, 24.9, 38.3, 57.1, 72.0, 96.5, 131.2,
                               187.9, 263.3, 410.6, 780.4, 1,530 or 3,010 ns later, the
                               stream from fabric edge 2, 3, 4, 5, 6, 7 or 8
every other order              all three together, the six orders of three steps and the five
                               orders with two ports together, with steps of 17.3, 71.9,
                               390.2 and 1,410.7 ns, the stream from edge 2, 5 or 8
streams                        sample reads (0x58000 and 0x58004 in turn), core reads (``ID``
                               and ``CTRL``) and both mixed
=============================  ===============================================================

Each run has 2,904 cases. At commit 000e441 the runs at 128 MHz made 54,480 reads (36,995
OKAY) and those at 160 MHz 54,584 (37,204 OKAY), with no failed check. ``make
block-reset-release`` runs the four benches on release 5.1's RTL, built from commit fbcf3e5,
where each must fail and report a read of 0x58000 answered OKAY with 0x534D_5000 after four
sample reads. They failed there with 801 (128 MHz) and 792 (160 MHz) failed checks, all on read
data and every one printed a stale answer, in the orders where ``smp_rst_n`` rises before the
block reset ends. The script
refuses an RTL other than release 5.1's. With one to three reads before, the same reads of
release 5.1 end in ERROR by the 16th cycle and pass, as the stale tag then differs.

The core side of the fix (no forward while ``fab_block_rst_n`` holds the fabric ends) changes no
simulated case: the core reports itself in reset until after the block reset, and a two-register
synchronizer shows it no earlier than ``fab_block_rst_n`` rises unless a synchronizer resolves
late, which the simulator does not model.

Layout checks of release 5.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SPEF is now extracted by OpenROAD (integration notes, section Corners and
parasitics). On release 5.1's layout ``make parasitics-check`` then found every clock arrival
equal to the sign-off's, where the router's extraction had put late arrivals 10.6 ps off, and on
release 5.2's layout it passes in the same way.

The first sign-off of release 5.2's route failed its parasitics check on one net,
``spare_46_tielo3_net``, which the sign-off's extraction read in pieces at a point of five
shapes on Metal2 that the route stage's second route had drawn again. The route stage now moves
such a spare cell by a few sites, or mirrors it in place where its row is full, and routes its
nets a third time. An extraction of the new route in OpenROAD left no net partly annotated,
where the same extraction of the first route showed ``spare_46_tielo3``, and the second sign-off
passed its parasitics check. The stage's split-net check still judges only the geometry.

The spare-cell stage's scan-input refusal took its hold buffer from a register net of 8 loads,
which release 5.2's route does not have (7 at most). It now takes the fullest such net where
none is full, and the rewired buffer is still refused for an input that the patched synthesis
lacks.

Release 5.1
-----------

Release 5.1 changes the AHB slave, the sample end of the sample bridge and the clock and reset
unit (interface manual, sections AHB-Lite and Resets; reset and clock-stop specification,
sections Fabric reset, Sample reset and Release 5.1). Every other unit is release 5.0's, and
every check of release 5.0 runs on release 5.1 as section Release 5.0 describes. Five checks are
new or changed:

=========================  =====================================================  ==========
Target                     Runs                                                   ``make ci``
=========================  =====================================================  ==========
``unit``                   ``tb_ahb_reset`` at 128 and 160 MHz with 8 and 10      yes
                           lanes, and ``tb_capture_answer``, beside the unit
                           benches of section Model and unit benches
``ahb-reset-release``      the same five benches on release 5.0's RTL,            yes
                           ``tests/unit/ahb_reset/release.sh``
``capture-match``          as in section Capture front end and reader, with the   yes
                           answers compared where software takes them
``release-equiv``          the nine units that the change leaves alone against    yes
                           release 5.0's RTL (commit f5851ea)
``bench``                  the sign-off's bench with a second extra bench,        yes
                           ``ahb_latency_tb``
=========================  =====================================================  ==========

AHB port around domain resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_ahb_reset`` runs the top's RTL with the kit's SRAM models at ``fab_clk`` 50 MHz,
``smp_clk`` 30.72 MHz and ``core_clk`` 128 MHz (``WATCHDOG`` 0) or 160 MHz (``WATCHDOG`` 1),
with 8 or 10 lanes (file lists ``ahb_reset``, ``ahb_reset_fast``, ``ahb_reset_ten`` and
``ahb_reset_ten_fast``). ``CTRL.ENABLE`` stays 0 and the capture buffers are preloaded in the
SRAM models. A bus monitor checks that every transfer ends by the 16th data cycle, that an
ERROR takes its two cycles and that the bus is idle during a fabric reset. Each answer is
checked for its effect: the read data of an OKAY read, a written word read back with its new
value after OKAY and its old one after ERROR, and ``QUEUE_COUNT`` rising by exactly the number
of REQUEST pushes answered OKAY.

=============================  ===============================================================
Case                           Stimulus
=============================  ===============================================================
first access after the         ``fab_rst_n`` low for 84.6 ns and rising 9.1 ns before edge 1,
fabric reset                   the address phase on edge 2 (a wait state required at edge 3)
                               or on edge 3, with ``fab_clk`` running and stopped through the
                               reset, for each of 11 kinds of access
core reset across an access    ``core_rst_n`` low for 100, 130, 162, 190, 215, 233.8, 254.8,
                               280, 320 and 700 ns, its fall stepped over every fabric cycle
                               of the access at four phases: reads of ``REPORTED`` and
                               ``hyp_mem``, writes of ``CTRL`` and ``uw_mem``, a REQUEST push,
                               and a read followed at once by a write or a push
sample reset across a read     ``smp_rst_n`` low for 130.2, 195.3, 260.4 and 700 ns across
                               reads of 0x58000, 0x58004, a capture buffer, and 0x58004
                               followed by a capture buffer
fabric reset inside a domain   ``fab_rst_n`` low for 4 cycles inside a 700 ns core or sample
reset                          reset, whose fall lies 20 to 760 ns before the address phase
                               of an access 2 to 7 edges after ``fab_rst_n`` rises
=============================  ===============================================================

``tb_capture_answer`` holds ``capture`` alone with one ``sram_2p_512x32`` and the kit's model.
It gives a sample reset before the accept (14 steps), between the accept and the acknowledge
(8 phases) and while an answer is held (3 edges at 8 phases), for requests that toggle either
way, on reads of 0x58000, 0x58004, two buffer words and a refused buffer read. Once the
acknowledge has matched the request for 40 ns, when the fabric side can first take the answer,
its tag, error and data must not change until the next request, and an answer that carries the
request's tag must be correct.

At commit ff041c4 each of the four runs of ``tb_ahb_reset`` made 16,876 accesses, every one of
which ended by its 16th cycle with the right effect, and ``tb_capture_answer`` took 470 answers
and left no stale one untaken. ``make ahb-reset-release`` runs the five benches on release 5.0's
RTL, built from commit f5851ea, where each must fail and report every fault that it is written
to find:

* the write on edge 2 after the fabric reset answered OKAY without a wait state and without
  effect, with ``fab_clk`` running and stopped,
* core accesses ending in their 17th to 21st cycle, and writes of ``CTRL`` (alone and after a
  read) and REQUEST pushes answered ERROR although executed,
* accesses ending in their 17th cycle and later after a fabric reset inside a core or sample
  reset,
* a held answer of the sample end cleared to tag 0 by a sample reset.

Each top-level run failed with 256 to 263 failed checks there and ``tb_capture_answer`` with
274, in 9 seconds for the five. The script refuses an RTL other than release 5.0's.

Register access latency
~~~~~~~~~~~~~~~~~~~~~~~

``tests/bench/ahb_latency_tb.sv`` is an extra bench of the sign-off (``signoff/ortler_nbm.toml``),
run at 6.25 and 7.8125 ns, so its runs count for the coverage and the mutants of ``make signoff``,
though not at the release bars, which count the main bench alone. After a block reset it makes
60 single register accesses to the idle, running block, reads of ``ID``, writes of ``CTRL`` and
reads of ``CTRL`` in turn. Half of them follow the last access after 2 to 6 idle fabric cycles,
with the core's root gate still open, and half after 20 to 24, when it has closed. The idle
cycles put each address phase on a chosen one of the five phases of ``fab_clk`` against
``core_clk`` at 6.25 ns. The bench requires the fastest and the slowest read and write to take
exactly the data cycles of the interface manual (section AHB-Lite) and every ``CTRL`` read to
return the last word written. At 6.25 ns the reads took 4 data cycles (4 of 40), 5 (24) and 6
(12), the writes 5 (2 of 20), 6 (12) and 7 (6). At 7.8125 ns the reads took 5 and 6 (20 each) and
the writes 6 and 7 (10 each).

One more fabric cycle on every core access fails it. On copies of the RTL with the immediate
forward of a read held back, or with the core answer taken one cycle late (``core_req`` inverted
in ``core_answer``, or ``core_answer`` registered), reads took 5 to 7 data cycles at 6.25 ns and
6 to 7 at 7.8125 ns. The first two are mutants 97 and 100 of the sign-off's draw, which the main
bench leaves alive.

Capture front end and reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample end keeps its answer's tag and error through a sample reset and has no reset on
them, so ``tb_capture_match`` compares them where software takes them, and no longer after every
sample edge. The acknowledge is still compared on every edge.

Proof against release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-equiv`` proves ``stop_control``, ``capture_reader``, ``search_control``,
``lane``, ``peak_merge``, ``history``, ``scheduler``, ``report_out`` and ``config_regs`` equal to
release 5.0's, register by register, in 13 seconds, and ``make release-equiv-tests`` sees the
spoilt scheduler and stop control fail with a difference. The proof of every unit and the top
against release 4.1 of section Proof against release 4.1 runs at commit f5851ea.

Release 5.0
-----------

Release 5.0 writes the function of release 4.1 into the sources and lays the block out anew on
release 4.1's die, with every pin where release 4.1 has it. The watchdog's limit is six plus
``CTRL.WATCHDOG`` (bits 11:9, reset 0), REVISION reads 0x0000_0401, and the search control and
the peak merge keep their memory for a waiting software access for four cycles instead of six.
The wake hold of the root gate is one 5-bit count of 31 on the ungated root clock, where release
4.1 had added a fifth bit on the gated clock (reset and clock-stop specification, section
Release 4.1). The model, the unit benches and the bench carry the same change, and ``tb/``
equals the locked bench, which is that of release 4.1. Every run of ``design.json`` writes
``WATCHDOG`` 1, the value for 6.25 ns.

The checks that release 4.1 ran on its patched copy and on its ECO layout (section Release 4.1)
run on the sources and on the routed layout in ``build/pnr/final``. Three checks are new: the
proof of every unit against release 4.1's patched RTL, the die and pins against release 4.1, and
the hand-off SPEF against the sign-off's parasitics.

========================  ====================================================  ==============
Target                    Runs                                                  ``make ci``
========================  ====================================================  ==============
``model``                 the model's tests, the field included                 yes
``unit``                  every unit bench                                      yes
``watchdog-margins``      ``tests/watchdog/margins.sh`` on the scheduler        yes
``answer-time-check``     ``tests/answer/answer_time.sh``                       yes
``bench-range``           the bench on the RTL at both clocks                   yes
``gatesim``               the bench on the routed netlist at both clocks        yes
``bench-release``         the bench on the release 4.0 RTL,                     yes
                          ``tests/bench/release_bench.sh``
``edge-loss-check``       ``tests/watchdog/edge_loss.sh`` at both clocks        yes
``bench``                 the sign-off's bench, coverage and mutants            yes
``mutant-proofs``         ``tests/mutants/prove.sh`` and ``register_known.sh``  yes
``mutant-survivors``      ``tests/mutants/survivors.sh``                        yes
``release-equiv``         every unit and the top against release 4.1's          yes
                          patched RTL
``release-equiv-tests``   the same proof on spoilt copies of the RTL            yes
``eco-check-tests``       the spare-cell stage on its trial change              yes
``routed-equiv``          the routed netlist against the RTL                    yes
``pin-check``             ``flow/pin_check.py`` on the placed and routed        yes
                          layout
``clock-check``           ``flow/clock_check.tcl``, with release 4.1's          without the
                          registers on the sign-off's parasitics                registers
``parasitics-check``      ``flow/compare_parasitics.py`` at the slow corner     no
``timing-range``          ``flow/timing_range.tcl`` and ``timing_range.py``     no
========================  ====================================================  ==============

The figures that name commit f5851ea come from runs of ``make model``, ``unit``,
``watchdog-margins``, ``answer-time-check``, ``bench-sim-7.8125``, ``bench-sim-6.25``,
``bench-release``, ``edge-loss-check``, ``mutant-proofs``, ``mutant-survivors``,
``release-equiv`` and ``release-equiv-tests`` on its sources, at most two at a time and with
``MUTANT_SURVIVOR_JOBS=1``. The clock check with release 4.1's registers, the parasitics check
and the timing at 128 MHz read the sign-off's parasitics, so ``make signoff`` runs them after the
sign-off. The checks that read release 5.0's netlist, layout or sign-off ran in run r29, in the
clean checkout of commit f5851ea (``make signoff``) and in ``make ci`` of commit fa7044b, and
their figures are in that record and in the README's targets. Where release 4.1 ran the same
check on its patched copy or on its ECO layout, its figures are given as those of release 4.1.

Model and unit benches
~~~~~~~~~~~~~~~~~~~~~~

``make model`` runs the model's tests. Its register tests check ``CTRL`` after the block reset
(0x0000_0030, limit six), the old start sequence of 0x0000_0031 keeping limit six, the read-back
of each of the eight values, a read-modify-write that keeps the field, ``CLEAR_WITHDRAWN``
reading 0 beside it, refused writes that keep it, the block reset that clears it, and no field
in the registers of releases 2.1 to 4.0. Its watchdog tests check the limit of each value, the
core clock ranges of values 0 and 1, the values that hold at each period of the unit bench, the
failures of a value one off at the ends of the range, a trip only for changes at least the limit
plus one cycles apart, a count that stops at the limit, a lowered limit that trips at once where
an equality compare would stay blind for 13 cycles, and a raised limit that lets the count go
on. ``make model`` passed 129 tests at commit f5851ea. The model of release 4.0 had 90, and
release 4.1's patched model passed the same 129.

``make unit`` runs every unit bench and passed all seven at commit f5851ea. Release 4.1's change
altered three benches and added one:

* ``tb_config_regs`` reads ``WATCHDOG`` 0 after the block reset, writes 0xFFFF_FF71 and reads
  0x0000_0E71, and expects REVISION 0x0000_0401. It then writes 0x0000_0031 and expects the
  field at 0, reads back each value, keeps the field through two read-modify-writes and a write
  with ``CLEAR_WITHDRAWN``, keeps it through an unaligned write, a write to a read-only offset, a
  write while stopping and a core reset, and clears it by the block reset.
* ``tb_scheduler`` runs with the field at 1, a limit of seven.
* ``tb_watchdog`` takes the field as an input (section Watchdog limit by field).
* ``tb_answer_time`` is new (section Answer time).

Watchdog limit by field
~~~~~~~~~~~~~~~~~~~~~~~

``make watchdog-margins`` runs ``tb_watchdog`` on the scheduler of the RTL. The bench is that of
release 4.0 (section Watchdog margins), with 240 single lost edges in each case and each heartbeat
change resolved one edge late at random, and its limit comes from the scheduler's field input.
Without a plusarg it runs core periods of 5.4259 ns (184.3 MHz), 5.43, 6.25, 6.6, 7.0, 7.23 and
7.8125 ns, each with the values whose limit holds there: 1 from 5.4259 to 6.25 ns, 0 and 1 from
6.6 to 7.23 ns and 0 at 7.8125 ns, ten cases in all. ``+watchdog_extra=N`` runs every period once
with the value N instead, and ``+period_ns=T`` one period. Each run ends with a change of the
field while a grant is open and the heartbeat is held: a limit of ten lowered to six at a quiet
count of eight must trip at once, and a limit then raised to 13 must let the count go on to it.

``tests/watchdog/margins.sh`` first requires the field input and the reaches-or-passes compare in
``rtl/core/scheduler.sv``. It then runs the bench as below. A failing run must fail with exactly
the listed cases and no others, which are those that the bounds of the reset and clock-stop
specification predict.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Run
     - Must
     - Commit f5851ea
   * - each period with its values
     - pass
     - passed, 10 cases
   * - value 0 at every period
     - fail at 5.4259, 5.43 and 6.25 ns, running clock withdrawn
     - failed as listed, 53,296 errors
   * - value 1 at every period
     - fail at 7.8125 ns, single lost edge unseen
     - failed as listed, 142 errors, 98 of 240 lost edges withdrawn
   * - value 2 at every period
     - fail at 6.6, 7.0, 7.23 and 7.8125 ns, single lost edge unseen
     - failed as listed, 612 errors
   * - value 1 at 5.42 ns (R = 6.006)
     - fail, running clock withdrawn
     - failed as listed, 6 errors
   * - a scheduler that trips when the count equals the limit, 6.25 ns
     - fail at the change of the field
     - failed as listed, 3 errors

In the passing run every period reached the widest spacing of a running clock and the narrowest
spacing around a lost edge that the bounds of the reset and clock-stop specification allow:

==========  =====  ======  =============================  ================================
Period      R      Values  Running changes, cycles apart  Single lost edges, cycles apart
==========  =====  ======  =============================  ================================
5.4259 ns   5.999  1       5 to 7                         10 to 13
5.43 ns     5.995  1       5 to 7                         10 to 13
6.25 ns     5.208  1       4 to 7                         9 to 12
6.6 ns      4.932  0, 1    3 to 6                         8 to 11
7.0 ns      4.650  0, 1    3 to 6                         8 to 11
7.23 ns     4.502  0, 1    3 to 6                         8 to 10
7.8125 ns   4.167  0       3 to 6                         7 to 10
==========  =====  ======  =============================  ================================

Release 4.1's patched scheduler gave the same error counts and spacings at commit 32e4645.

Answer time
~~~~~~~~~~~

``make answer-time-check`` runs ``tb_answer_time`` (``tests/answer/answer_time.sh``). The bench
holds the path from the fabric to a table: the clock and reset unit with the root gate, the stop
control, the AHB slave and the configuration registers of ``rtl/``. The search control, which
answers slowest, is stood in for by its software port arbiter with the unit always busy, so that
a waiting request keeps the memory for four cycles and then reads in two cycles and registers its
answer. Every synchronizer is ``tests/unit/answer/sync_bit_late.sv``, which takes each change one
edge late, so each crossing costs its longest time. The bench stops when that model is not in
use. The script refuses a stop control that does not count its hold of 31 in one register on the
root clock, and a search control that does not keep its memory for four cycles as the stand-in
does.

At each core period (7.8125, 7.5, 7.0, 6.6, 6.25 and 5.4259 ns) the bench makes 200 pairs of an
access answered OKAY (``CTRL`` or a word of the beam table) followed at once by a read of the beam
or hypothesis table, with the phase of ``fab_clk`` against ``core_clk`` stepped across a core period
from pair to pair. The table read must be answered OKAY with its word, and every core edge between
the two answers must pass the root gate. Once idle, the gate must close by itself, and not before
the hold has run out. Then 48 reads of a stopped core must end in ERROR within 16 fabric cycles
without a gated edge, some of them forwarded to the core end before the fabric saw the stop, and the
request that a timeout leaves must be refused once the core resumes.

Two cases of the hold follow at each period. Eight wakes of one cycle (a capture done) come on an
edge that the closed gate blocks, and each must open the gate on the next edge and pass exactly 32
gated edges. Eight stops come 1 to 8 cycles into the hold that an answered access started. No
gated edge may pass while ``stop_ack`` is high, for twice the hold, and once ``stopping`` falls the
gate must pass exactly one edge and close. ``+period_ns=T`` runs one period and
``+table_delay=N`` answers the table N cycles late. The bench prints for each period the answer
times, the spacing of the two requests of a pair at the stop control, when the gate closed, and
the gated edges of both cases of the hold.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 14 14 16

   * - Period
     - Table reads answered OKAY
     - ``core_ack`` after the address phase
     - Left to 220 ns
     - Requests of a row, cycles apart
     - Gate closed by itself, cycles after the last request
   * - 7.8125 ns
     - 200, in 14 fabric cycles
     - 189.39 to 197.17 ns
     - 22.83 ns
     - 12 to 13
     - 32 to 85
   * - 7.5 ns
     - 200, in 14
     - 185.01 to 192.43 ns
     - 27.57 ns
     - 13 to 14
     - 32 to 148
   * - 7.0 ns
     - 200, in 13 to 14
     - 178.01 to 184.99 ns
     - 35.01 ns
     - 14 to 15
     - 32 to 153
   * - 6.6 ns
     - 200, in 12 to 13
     - 158.24 to 178.98 ns
     - 41.02 ns
     - 13 to 16
     - 32 to 160
   * - 6.25 ns
     - 200, in 12 to 13
     - 148.77 to 173.73 ns
     - 46.27 ns
     - 13 to 16
     - 32 to 163
   * - 5.4259 ns
     - 200, in 11 to 12
     - 137.38 to 159.03 ns
     - 60.97 ns
     - 15 to 18
     - 32 to 172

These are the figures of commit f5851ea. The root gate closed between the two accesses of no
pair. At every period each stop in the hold passed no gated edge while stopped and one after
``stopping`` fell, and each wake on a blocked edge passed 32 gated edges. Every read of a
stopped core ended in ERROR after 2 to 16 fabric cycles, and 24 of the 48 had been forwarded. The
worst answer at 128 MHz, 197.17 ns, lies 11.27 ns below the 208.44 ns that the reset and
clock-stop specification derives (section Counts against other clocks), and the widest spacing of
a row lies below its derived 16, 18 and 20 cycles, because the derivation adds the worst phase
of each crossing independently and no single row reaches them all. Release 4.1's patched copy
gave the same answer times and spacings at commit 32e4645, with the gate closing by itself up to
150 and 166 cycles after the last request at 7.5 and 6.25 ns. Its bench had neither case of the
hold.

The script then runs these inputs, each of which must fail with exactly the listed cases, or
pass. The stop control of release 4.0 is taken from its commit (b4b23e4). That of release 4.1
comes from its patched sources, which the target builds from commit 12578b4 with that release's
own script into ``build/release-12578b4/src``, and its gated clock input is tied to the bench's
gated clock by name.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Input
     - Must
     - Commit f5851ea
   * - the stop control of release 4.0 (hold of 15 cycles), 7.8125 ns
     - fail, wake on a blocked edge and gate closed before the hold ran out
     - failed as listed, 207 errors, 16 gated edges after a blocked wake, the gate closed 16 to
       69 cycles after the last request
   * - the same at 6.25 ns
     - fail, as above and gate closed between the two accesses
     - failed as listed, 527 errors, the gate closed in 160 of 200 pairs
   * - the stop control of release 4.1 (fifth hold bit on the gated clock), 6.25 ns
     - fail, wake on a blocked edge and gate open after a stop in the hold
     - failed as listed, 16 errors, 16 gated edges after a blocked wake and 13 to 20 after
       ``stopping`` fell
   * - a hold that opens the gate while ``stop_ack`` is high, 7.8125 ns
     - fail, gated edges during a stop in the hold and a read of a stopped core
     - failed as listed, 44 errors, 172 gated edges during the stops
   * - table answer three cycles late (``+table_delay=3``), every period
     - fail at 7.8125 ns, table read in ERROR
     - failed as listed, 16 errors, ``core_ack`` up to 220.61 ns
   * - table answer two cycles late, as with release 4.0's keep of six cycles
     - pass
     - passed, worst ``core_ack`` 212.79 ns at 7.8125 ns
   * - fabric timeout one cycle late (``TIMEOUT_COUNT`` 14), 7.8125 ns
     - fail, read of a stopped core
     - failed as listed, 24 errors, ERROR after up to 17 cycles

At 128 MHz the release 4.0 hold shows only by its length, after a blocked wake and by closing
early when idle, since the requests of a row are at most 13 cycles apart there and the 15-cycle
hold covers them. With release 4.0's keep the bench still answers in time at 128 MHz, so it does
not show that the shorter keep is needed. That rests on the derived count, 224.06 ns with the
six-cycle keep against the 220 ns of the timeout.

Top-level bench at both clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 4.1, which ``tb/`` holds, keeps every run and check of release 4.0's and
adds these:

* ``+watchdog=N`` (0 unless given) sets ``WATCHDOG`` in every ``CTRL`` write, as a driver writes
  the value for its core clock, and every read of ``CTRL`` expects it. The line that starts each
  run names it, for example ``test mem_access, seed 1, core_clk 6.2500 ns, WATCHDOG 1``, and a value
  outside 0 to 7 fails the run.
* REVISION reads 0x0000_0401.
* ``ahb_errors`` ends with the field: ``CTRL`` reads 0x0000_0030 after the block reset, each of
  the eight values reads back, a read-modify-write of FILTER_SHIFT and ENABLE keeps the value 6
  (0x0000_0C50), and a block reset clears it, with every reset value checked. Then the start
  sequence of earlier drivers, 0x0000_0031 to ``CTRL``, must read back and carry four searches of
  beams 9 and 15 to their reports.

``tests/bench/bench_design.py`` writes a design file for each end of the clock range from
``design.json``, with the core period and ``+watchdog`` in every run in place of the one given:
7.8125 ns with 0 (``build/bench-range/7.8125ns``) and 6.25 ns with 1
(``build/bench-range/6.25ns``). ``make bench-sim-7.8125`` and ``make bench-sim-6.25`` run all 12
runs of each under the simulator on the RTL with the SRAM pin rules bound in, as ``make
bench-sim`` does. ``make gatesim-7.8125`` and ``gatesim-6.25`` run the same on
``GATESIM_NETLIST``, the routed netlist (``build/pnr/final.v``) unless given, three runs at a
time, and fail when it is missing. At 6.25 ns the old start sequence leaves the field at 0, the
value for 128 MHz. Its searches still complete, because the bench's synchronizers resolve on time
(section Edge loss).

At commit f5851ea ``make bench-sim-7.8125`` and ``bench-sim-6.25`` passed 12 of 12 runs each. The
longest ERROR answer was 16 fabric cycles, the workload took 2,160 cycles at 7.8125 ns and 2,162
at 6.25 ns, and ``stop_restart`` checked WITHDRAWN at 40 of 40 repeated tunes at each clock.
Release 4.1's bench gave the same on its patched RTL at commit 32e4645, and passed 12 of 12 runs
at each clock on the ECO netlist in ``make ci`` of commit 76f7fa0. No gate-level run of a release 5.0
netlist is recorded here.

``make bench-release`` runs the bench on the RTL of release 4.0 (commit b4b23e4), which it takes
from git into ``build/bench-release``, at the core period of ``design.json`` (6.25 ns) with the
field at 0. It first requires REVISION 0x0000_0201 in that RTL, and the bench on it must fail
as a whole. ``tests/bench/release_bench.sh`` then passes only when ``ahb_errors`` fails, first on
REVISION, then on the two later reads of REVISION, on the read-back of each of the seven nonzero
values and on the read-modify-write, and on nothing else, and every other run passes.
``tests/bench/release_bench_test.sh`` runs the check on seven spoilt copies of the logs, each of
which must fail for its own reason: a passing ``ahb_errors``, no first REVISION error, one
read-back missing, the read-modify-write missing, an error that the change does not explain,
another run failing, and a run of another field. At commit f5851ea it gave::

    ahb_errors, seed 1: BENCH FAIL at 582295.300 ns: REVISION read ends in OKAY with 00000201, expected OKAY with 00000401 (errors: 11)
    PASS release bench: ahb_errors fails on REVISION and WATCHDOG alone, 11 other runs pass
    PASS release bench test: 7 spoilt copies fail

Release 4.1's check of its patched bench gave the same three lines at commit 32e4645.

``make edge-loss-check`` runs ``stop_restart`` on the RTL with the field at 4 at both clocks
(section Edge loss).

Sign-off's bench and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` runs the sign-off's lock, design, bench, coverage and mutant items of
``signoff/ortler_nbm.toml``: the locked bench on the RTL at 6.25 ns with the field at 1, and the
extra bench with the SRAM pin rules on ``mem_access`` and ``sram_reset``, also with the field at
1. Its mutants are drawn from the RTL. No figures of release 5.0's draw are recorded in this
chapter.

Release 4.1 ran the same items on its patched copy in the sign-off of the ECO layout (run r27).
The bench passed 18 of 18 items, coverage reached 99.61% of lines and 98.95% of branches, and the
draw caught 90.0% of all mutants and 75.0% of the control mutants (limits 85% and 70%). Its
survivors were 0, 12 and 28 (all) and 90, 94, 97, 100 and 109 (control). All but 97 are those of
the release 4.0 draw, with their proofs and unit checks (section Mutant proofs).

Mutant 97 of that draw holds ``sw_hold`` of the peak merge at 0. The sweep and the merge's writes
then go on while a software access holds the memory inputs, so their writes of that cycle are
lost, and they enable a memory in the cycle after a software read. It escapes only the sign-off's
own bench. The simulator's run of the bench fails on it through the wrappers' ``read_then_idle``
assertion, which the sign-off's bench does not count. With ``sw_hold`` held at 0 in a copy of
release 4.1's patched RTL, ``make bench-sim`` of ``mem_access`` at 6.25 ns with the field at 1
(``RTL_LIST`` of the copy, and ``BENCH_DESIGN`` the 6.25 ns design file cut to that run) failed
with 17 ``read_then_idle`` errors of ``peak_mem0`` and ``peak_mem1``, although the bench's own
checks ended in ``BENCH PASS``.

``make mutant-survivors`` writes the survivors of the release 4.0 and 4.1 draws that a unit check
can see, mutants 0, 12, 97 and 109, into copies of the RTL. The peak check's release 3.0 reference
takes the keep of four cycles (``MUTANT_PEAK_KEEP``). Mutant 97 is judged by the peak port check
(``tests/unit/peak/port.sh``), which runs the peak merge's software port against a model of the
peak table through sweeps, software accesses and searches, with a request at each cycle from 4
before to 8 after a pass, under the memory wrappers' assertions. The port check does not compare
with release 3.0, so it runs on any keep. At commit f5851ea the run gave 13 passes and no
failure: the unchanged copy passed the peak, lane and port checks and showed no kill in their
logs, and each mutant was killed in 4 of 4 seeds. Release 4.1's patched copy gave the same kills.

==========  ==========  ===================================================================
Mutant      Check       First kill
==========  ==========  ===================================================================
0           peak        ``best`` differs at cycle 6747
12          peak        a software write answered with data 37f63953, release 3.0's 0
97          port        ``after the sweep: peak word 0.12 low reads ffffffff, expected
                        00000000``, and ``read_then_idle`` of ``peak_mem1``
109         lane        13,599 idle gated edges
==========  ==========  ===================================================================

``make mutant-proofs`` runs the proofs of the release 2.0 and 2.1 draws on release 2.1's RTL and
those of the later draws on the RTL of the head. At commit f5851ea all 11 cases of
``tests/mutants/prove.sh`` ended as expected, and ``tests/mutants/register_known.sh`` proved the
decode mutant of section Mutant proofs equal at the ports of ``config_regs`` on release 2.1's RTL
(284 nets) and on the head's (309 nets), with the release 2.0 decode different on both. Release
4.1's patched copy gave the same.

Proof against release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-equiv`` proves every unit of the RTL equal to the same unit of release 4.1's
patched RTL, register by register, and then the top as a whole. It builds release 4.1's patched
sources from commit 12578b4 with that release's own script (``build/release-12578b4/src``) and
copies both RTLs into ``build/release-equiv``. The wake hold differs by design, so
``tests/equiv_release/cut_hold.py`` replaces its term of the stop control's idle condition in both
copies by one free input of the top, ``hold_done``. The hold's registers, which nothing then
reads, leave both sides, and release 4.1's fifth hold bit goes with the gated clock input that
only it used. The script fails on a copy where the idle condition, the input or the instance's
connections are not found exactly once.

Twelve units are proved at the parameters that the top gives them (``clock_reset``,
``stop_control``, ``ahb_slave``, ``capture``, ``capture_reader``, ``search_control``, ``lane``,
``peak_merge``, ``history``, ``scheduler``, ``report_out``, ``config_regs``), then ``ortler_nbm``
with all four clocks. Each side is synthesis's reference of the RTL as read. The head's side is
lowered to gate cells by Yosys with its undefined bits tied to 0, while those of release 4.1 stay
free, so a proof holds whatever value they take. Only a proof passes. At commit f5851ea all
thirteen proofs passed in 71 seconds. In the top, 113 register bits of release 4.1 that nothing
reads stay unpaired.

``make release-equiv-tests`` runs the proof on spoilt copies of the RTL, each of which must end
with the exit status given:

================================================  ==================  ==============  =======
Spoilt copy                                       Proved              Must end        f5851ea
================================================  ==================  ==============  =======
the scheduler's watchdog compare made strict      ``scheduler``       difference (1)  1
the stop handshake waiting for three gated edges  ``stop_control``    difference (1)  1
the same                                          ``ortler_nbm``      1, or no        2
                                                                      answer (2)
================================================  ==================  ==============  =======

The top ends without an answer on a difference, because a difference beside the unpaired
registers of release 4.1 is not decided. The three took 94 seconds. The proof leaves the hold
itself out, and the answer-time check and the reset and clock-stop specification cover it.

Spare-cell stage
~~~~~~~~~~~~~~~~

The spare-cell stage stays for a later metal-only change of release 5.0 (plan, section Metal-only
change). ``make eco`` runs it on the routed layout with a trial change that is never released:
``CTRL`` bit 12 as a bit that software writes and reads back, on one spare flip-flop clocked like
the ``CTRL`` bank. The RTL change is ``tests/cases/eco_trial_rtl.patch``, which
``eco/source.py`` applies to a copy of the sources in ``build/eco/src``, and the change in spare
cells is ``tests/cases/eco_trial_spares.toml``. ``ECO_RTL_PATCHES`` and ``ECO_CHANGE`` name another
change. ``make eco-floorplan-check`` and ``eco-slack-check`` then check the changed layout.

``make eco-check-tests`` runs the stage (``tests/eco/spares_check_test.sh``) on bad inputs, each
of which it must refuse with its own line:

=========================================  ======================================================
Input                                      Refused with
=========================================  ======================================================
the layout's own synthesis, without the    ``the patch is not applied``
change
bit 12 loaded from write data bit 13       ``differ from the patched RTL by proof``
read data bit 12 built on the old next     ``differ from the patched RTL under random patterns``
state of bit 13
a hold buffer that feeds only a scan       ``inputs that the patched synthesis lacks``
input, rewired to another register
a register named as changed that the       ``the change does not apply``
change leaves
=========================================  ======================================================

A ``CTRL`` write needs 20 address bits at 0, which random patterns almost never give, so only the
stage's proof finds the wrong write data bit. The hold buffer is taken from the routed layout, a
buffer on a full register net that feeds one scan input, so that the case does not depend on the
cell names of one route. No run of the stage on a release 5.0 layout is recorded here. Release
4.1's stage refused seven bad inputs of its own change on release 4.0's database in ``make ci``
of commit 76f7fa0.

Checks of the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make routed-equiv`` proves the routed netlist equal to the RTL in two proofs: the synthesized
netlist against the RTL with the hints of its synthesis, then the routed netlist against the
synthesized one (``make netlist-equiv``). Both are one-way proofs of the same kind with
``scan_en`` at 0, so together they prove the routed netlist against the RTL. Only a proof passes.
``make equiv-check-tests`` shows the netlist proof finding a difference in a copy of the routed
netlist with one NAND gate of the logic made a NOR gate.

``make signoff`` runs the project's own checks on the routed layout before the sign-off: the scan,
reset and clock gate checks of the routed netlist, the reset check on the RTL, the clock check on
the flow's extraction, the TopMetal2 check of the GDS, the capture latency check and the pin
check (section Die and pins). After the sign-off it runs the clock check again on the sign-off's
parasitics with the registers of release 4.1 (section Clock arrival of release 4.1's registers),
the parasitics check (section Hand-off parasitics), the worst slack into the clock gate enables
(``make gate-paths``) and the timing at 128 MHz (section Timing at 128 MHz).

Release 4.1 ran the same checks on its ECO layout (``make eco-equiv`` and ``make eco-checks``).
On the ECO layout of run r27 the two proofs took 38 and 10 seconds, and the own checks passed in
its sign-off: scan shift through the 16 chains of the ECO netlist (2,364 shifts, 29,659,576 bits
compared), no unknown control output in 1,390 samples after the release on the patched RTL and on
the ECO netlist, every clock tree within its limits, 56 spares used with no input left on a tie
and every point within 190.0 um of a cluster with free cells, the route's worst slack +0.076 ns
setup and +0.082 ns hold on the flow's parasitics, no net in pieces, and a capture latency of
56.20 ns against 76.30 ns.

Die and pins
~~~~~~~~~~~~

``make pin-check`` compares the die and each pin's shapes, layer and direction on the placed
(``build/pnr/place.def``) and the routed layout (``build/pnr/final.def``) with release 4.1's, which
the chip's floorplan holds. The reference, ``flow/release41_pins.txt``, is written by ``make
pin-reference`` from release 4.1's routed DEF (commit 12578b4) and holds the die of 3,126 x
1,954 um and 283 pins with 538 shapes. The check fails on any difference, on a DEF that it cannot
read in full and on a missing or unreadable reference. It runs in ``make ci`` and ``make signoff``.

``tests/pin_check_test.sh``, part of ``make check-tests``, runs it on a small reference and on
DEF files of its own:

======================  ==============================================================
Case                    Result
======================  ==============================================================
the good DEF            passes
a pin moved by 4 um     fails, the pin's shape beside the good one
a pin on Metal4         fails, the pin's layer beside the good one
a die 4 um wider        fails, the die beside the good one
a pin missing           fails, ``pin core_clk is missing``
a via in a pin          fails, unread statement ``+ VIA Via3 ( 0 0 )``
no reference            fails
======================  ==============================================================

No result of the check on a release 5.0 layout is recorded here.

Clock arrival of release 4.1's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 added four flip-flops to the core, ``watchdog_extra[2:0]`` of ``config_regs`` and the
fifth hold bit of the stop control, on spare flip-flops of the ECO layout. In release 5.0 they are
registers of the RTL, ``hold[4]`` on the ungated root clock. ``make signoff`` runs ``make
clock-check`` on the sign-off's parasitics with ``CLOCK_NEIGHBOURS`` set to
``flow/release41_registers.txt``, which lists each of them with the ``CTRL`` bank
(``u_config_regs.enable`` and ``filter_shift``). For each the check prints its clock arrival and its
skew against the bank in each mode and corner, midway between early and late. It fails on a listed
sink without a clock arrival and on one beside which no register of the bank is found, but not on
the skew. The paths to and from these registers are judged by the sign-off's timing and by the
timing at 128 MHz. The check also prints each clock's way to its latest sink, by the muxes and gates
on it, with the arrival at each. ``tests/clock_check_test.sh`` sees the way line, a listed sink
against two groups of registers and a listed sink that the layout lacks.

Release 4.1's spare flip-flops arrived -0.094 to +0.092 ns from the bank at the slow corner on
the sign-off's parasitics of its ECO layout (run r27). The plan gives the arrivals on release
5.0's first routed layout (section Clock trees).

Hand-off parasitics
~~~~~~~~~~~~~~~~~~~

``make parasitics-check`` times the routed layout alike on the hand-off SPEF and on the sign-off's
parasitics, in both modes at the slow corner (``PARASITICS_CORNERS`` adds others). The hand-off SPEF
is extracted from the routed DEF without the router's pin access patches, as the sign-off's
extraction leaves them out (integration notes, section Corners and parasitics).
``flow/compare_parasitics.py`` compares the wire resistance and capacitance over the clock nets and
all nets, the insertion and skew of each tree, every clock sink's early and late arrival and the
worst setup and hold slack. It fails where a sink's arrival differs by more than 10 ps
(``PARASITICS_ARRIVAL_LIMIT``), and judges the slack only where ``PARASITICS_SLACK_LIMIT`` is given.
``PARASITICS_REPORT_ONLY=1`` reports the arrivals instead of failing. A missing or unreadable SPEF
or timing table fails in every case.

``tests/parasitics_check_test.sh``, part of ``make check-tests``, times a small clock tree on its
own SPEF and on spoilt copies:

===========================================  ================================================
Case                                         Result
===========================================  ================================================
a sign-off SPEF that agrees                    passes
a sign-off SPEF with four slow clock wires   fails, sink arrival 20 ps early or more
the same with ``--report-only``              passes, beyond the aim, reported only
an unknown line in the SPEF                  fails, line not understood
no sign-off SPEF                             fails, cannot read SPEF
a timing table cut short                     fails, no end line
===========================================  ================================================

On release 4.1's ECO layout (run r28) the check failed by 1.0 ps: 8 of 33,462 arrivals in
``func`` and 3 in ``shift`` lay beyond 10 ps, the worst -11.0 ps, all at registers of the search
control. The integration notes give the comparison. No result on a release 5.0 layout is
recorded here.

Timing at 128 MHz
~~~~~~~~~~~~~~~~~

``make timing-range`` times a routed layout, by default ``build/pnr/final`` on the parasitics of
its sign-off (``TIMING_LAYOUT`` and ``TIMING_SPEF_DIR`` name another), at 6.25 and 7.8125 ns in
both modes at the slow, typical and fast corners. Each session loads one mode and corner, reads
the sign-off's SPEF before the committed constraints, as the sign-off does, and runs in OpenROAD,
the sign-off's own timer (the tools notes give the figures that ruled out the router's timer). It
writes the slack of every endpoint in each path group, the worst setup, hold, recovery, removal
and output slack with its end points, the worst setup and hold slack into the enables of the
root, lane and bank gates, the clock arrival of named registers against the ``CTRL`` bank
(``u_config_regs.enable`` and ``filter_shift``), and the constraints as read. ``make signoff``
names the four registers that release 4.1 added (``TIMING_REGISTERS``).

``flow/timing_range.py`` then requires every setup, recovery, output setup and gate setup slack
at 7.8125 ns to be at least that at 6.25 ns, and every hold-type slack to be the same. At 6.25 ns
it takes each endpoint's worst slack over its path groups and compares it with the sign-off's
timing report of the same mode and corner (``timing/MODE/CORNER/sta.tsv`` beside its
``report.json``), which must list the same endpoints. Every endpoint must agree within 0.001 ns
(``TIMING_SIGNOFF_LIMIT``), and so must the sign-off's worst slacks in ``report.json``, within
half of the last digit that it prints on top.

The output and AHB budgets count from the mean clock arrival at the registers, through a reference
register that the constraints pick at each corner (``signoff help timing``). The judgement reads
each port delay's reference register in the session's constraints and in the sign-off's
constraints as read (``effective.sdc``). A port whose reference differs, and every endpoint whose
worst path starts at an input whose reference differs, is not judged but listed with both slacks
under ``ports on another reference register than the sign-off's``. A missing, cut or unreadable
table, constraint file or sign-off report fails.

``tests/timing_range_test.sh`` runs the judgement on spoilt copies of the run's tables and of the
sign-off's report, each of which must give its own line, and the target then times a foreign SPEF
and an unknown register, which must both fail:

=============================================  ==================================================
Input                                          Result
=============================================  ==================================================
the tables as they are                         passes
setup 1 ps worse at 7.8125 ns                  fails on that setup slack
hold changed by 2 ps                           fails on the change
a recovery row missing                         fails, no row of recovery
a table cut short                              fails, no end line
a table missing                                fails, no table
a table at 7.8125 ns timed at 6.25 ns          fails, ``core_clk`` timed at the wrong period
an unknown line                                fails, line not understood
a gate enable without a path                   fails, no path
a sign-off figure 20 ps away                   fails on the difference
a sign-off report of another period            fails, signed off at 7.8125 ns
one register endpoint 1.5 ps away              fails, one endpoint beyond 0.001 ns
an endpoint on one side only                   fails, endpoints timed on one side only
an output port 2 ps away, same reference       fails, one endpoint beyond 0.001 ns
an output port on another reference            passes, with the port listed
the sign-off's timing report missing           fails, no sign-off timing report
the SPEF of another layout                     fails, driven nets have no parasitics
a register name that matches nothing           fails, no clocked register of that name
=============================================  ==================================================

On release 4.1's ECO layout (run r28) all 412,410 register endpoint figures at 6.25 ns agreed
with the sign-off within 0.006 ps, and no port was listed. Its slack at 7.8125 ns is that of run
r27, setup +1.653 ns at the slow corner and hold +0.096 ns at the fast one, with every setup-type
slack 1.5625 ns above that at 6.25 ns and every hold-type slack the same. No timing of a release
5.0 layout is recorded here.

Not covered
~~~~~~~~~~~

* The top-level bench's synchronizers resolve on time, so it cannot tell a limit of six from
  seven at 7.8125 ns, or seven from eight or nine at 6.25 ns. The margins of the field rest on
  the unit bench and the model.
* The answer-time bench stands in for the search control with its port arbiter and does not run
  the peak merge, whose keep changed too. Its rows at 128 MHz come 12 to 13 cycles apart, within
  release 4.0's hold, and with release 4.0's keep it still answers in time, so the need for the
  hold of 31 and the keep of four rests on the derived counts (section Answer time).
* The wake on a blocked edge and the stop in the hold run in the answer-time bench, not at the
  top level.
* ``make release-equiv`` cuts the wake hold out of both sides, so no proof compares it with
  release 4.1's. The answer-time bench and the reset and clock-stop specification cover it.
* Release 4.1's four flip-flops were in no scan chain. In release 5.0 they are registers of the
  RTL, which the scan stage swaps and stitches like every other register (plan, section Scan).
  No scan check of a release 5.0 layout is recorded here.
* No figures of release 5.0's gate-level bench, sign-off bench, coverage, mutants or layout
  checks are recorded in this chapter. The parasitics check failed on release 4.1's ECO layout
  (section Hand-off parasitics).

Release 4.1
-----------

Release 4.1 made the layout of release 4.0 correct for every core clock from 128 to 160 MHz by a
metal-only change on its spare cells (run r27). The changes of its RTL, model, bench and unit
benches stood as patches in ``eco/``, which ``make eco-source`` applied to a copy in
``build/eco/src``. Every check of the function ran on that copy and every check of the layout on
the ECO layout in ``build/eco/final``, signed off by ``make signoff-eco`` with a configuration of
its own. Release 5.0 holds the change in its sources, and the patches, the copy, the ECO
configuration and the targets that served them have left the project. Each check runs on the
sources and the routed layout instead (section Release 5.0):

=============================  ====================================================
Release 4.1                    Release 5.0
=============================  ====================================================
``eco-model``, ``eco-unit``    ``model``, ``unit``
``eco-bench-sim``              ``bench-sim-7.8125``, ``bench-sim-6.25``
``eco-gatesim``                ``gatesim-7.8125``, ``gatesim-6.25``
``eco-bench-release``          ``bench-release``
``eco-bench``                  ``bench``
``eco-mutant-proofs``          ``mutant-proofs``
``eco-mutant-survivors``       ``mutant-survivors``
``eco-equiv``                  ``routed-equiv``, and ``release-equiv`` against
                               release 4.1's patched RTL
``eco-checks``                 the own checks of ``make signoff``
``signoff-eco``                ``signoff``
``eco-check-tests``            ``eco-check-tests`` on the trial change
=============================  ====================================================

``watchdog-margins``, ``answer-time-check``, ``edge-loss-check`` and ``timing-range`` kept their
names. The figures of release 4.1's function came from runs on the sources of commit 32e4645, and
those of its layout from run r27 and from ``make ci`` of commit 76f7fa0. The sections of release
5.0 give them beside the head's checks.

Release 4.0
-----------

Release 4.0 runs the design of release 3.0 on a 6.25 ns core clock. The 512-word SRAMs read in
two cycles, each capture buffer keeps its even and odd samples in separate macros, and several
units gained pipeline stages (units chapter). The locked bench judges the whole block at the new
period. ``make bench-sim`` passed all 12 runs on the RTL of release 4.0, and the workload took
2,162 cycles (section Search time).

Each changed unit is also run, or proved, beside the same unit of release 3.0. The
``release.sh`` of each check writes that unit from commit ac673cc, with ``_release`` added to its
module names. A unit that gained latency is compared at a fixed offset for each kind of output
stream. The capture reader and the capture front end drive their memories differently from
release 3.0, so no offset makes them equal at their ports, and they are compared together with
their four memories.

Release 3.0 proved each gated unit equal to release 2.1's (``make equiv-units``, section Release
3.0). The units of release 4.0 no longer equal release 2.1's cycle for cycle, so that check was
removed, and the comparisons with release 3.0 below take its place.

=======================  ===========================================  ==========
Target                   Script                                       ``make ci``
=======================  ===========================================  ==========
``sram-read-check``      ``tests/unit/sram_read/check.sh``            yes
``search-path-check``    ``tests/unit/ctrl_a/check_search_path.py``   yes
``capture-match``        ``tests/unit/capture/match.sh``              yes
``peak-check``           ``tests/unit/peak/match.sh``                 yes
``peak-proof``           ``tests/unit/peak/prove.sh``                 yes
``control-check``        ``tests/unit/control/match.sh``              yes
``control-proof``        ``tests/unit/control/prove.sh``              yes
``history-check``        ``tests/unit/history/match.sh``              yes
``history-proof``        ``tests/unit/history/prove.sh``              yes
``watchdog-margins``     ``tests/watchdog/margins.sh``                yes
``edge-loss-check``      ``tests/watchdog/edge_loss.sh``              yes
``latency-check``        ``tests/latency/capture_latency.sh``         yes
``split-net-check``      ``flow/split_nets.tcl``                      yes
=======================  ===========================================  ==========

Each of these scripts fails on a missing file, a time-out, a run that ends without its verdict and a
bad input that passes. The results below come from runs on the RTL of release 4.0. They now run on
release 5.0, whose sources hold release 4.1's function (sections Edge loss and Release 5.0). ``make
peak-check`` therefore gives release 3.0's peak merge the keep of four cycles (``PEAK_KEEP``), and
``make control-check`` and ``control-proof`` give release 3.0's search control and configuration
registers the keep of four, the ``WATCHDOG`` field and REVISION 0x0000_0401 before they compare them
(``tests/unit/control/release.sh``).

The latencies against release 3.0 that these checks hold are:

================================================  =========================================
Output                                            Against release 3.0, core cycles
================================================  =========================================
reader, first sample after ``read_start``         +1
reader, between two passes                        one idle cycle after a pass of odd length
capture front end, sample side and answers        0
search control, lane loads without software       +1 (+1 to +2 ahead of a take)
search control, software reads                    +2, 11 cycles after the request
peak merge, ``best_*``, ``merge_taken``           0
peak merge, software answers from the grant       writes +1, reads +2
history, every output                             0
configuration registers, report queue             0, proved
================================================  =========================================

Two-cycle SRAM reads
~~~~~~~~~~~~~~~~~~~~

``make sram-read-check`` runs ``tb_sram_read`` on one ``sram_2p_512x32`` and one
``sram_1p_512x64`` with the kit's SRAM models. Port B and the single port run at 6.25 ns and
port A at 32.552 ns. The bench fills both memories and makes 400 reads of port B and 400
accesses of the single port, a quarter of them writes, with at least one idle cycle after every
read. After every edge a read
register must hold the word of the read whose enable was sampled two edges before, or keep its
value. The legal run is also part of ``make unit``.

==========================  ==========================================  ============================
Case                        Input                                       Result
==========================  ==========================================  ============================
``legal``                   the wrappers of the RTL                     pass, 707 reads checked
``back_to_back_two_port``   port B read on two edges in a row           fails on
                                                                        ``b_read_then_idle``
``back_to_back_one_port``   the single port read on two edges in a row  fails on ``read_then_idle``
``early_two_port``          port B register loaded on the first edge    fails, the read register
                                                                        changes without a read due
``early_one_port``          the single-port register loaded on the      fails, likewise
                            first edge
==========================  ==========================================  ============================

Search path
~~~~~~~~~~~

``make search-path-check`` runs ``tests/unit/ctrl_a/check_search_path.py`` at 8, 9 and 10
lanes. The check writes a command stream and the lanes' results, and its bench ``tb_search_path``
drives ``search_control``, ``peak_merge`` and ``history`` with them, with the kit's SRAM models in
their functional view. A reader model sends the passes back to back, and a lane model takes the
loaded increments and gives the planted results. The stream holds searches with ties, zero
metrics and the extremes of window and hypothesis count, tables written while a fetch runs,
history words at their limits, core resets while idle and in a first pass, random
``rpt_ready`` and software reads of the tables. The expected read settings, increments, lookups,
reports, peak table and history memories come from the reference model. Every mismatch fails
the check, and so do a missing file, a time-out, a nonzero exit and a log line that does not
parse, such as an X or Z word. The bench itself fails a software answer later than 12 core
cycles (units chapter, section Software memory port), a planted metric wider than 29 bits and a
lane load in the cycle of ``smp_first``. ``SEARCH_PATH_RELEASE`` runs the check on the RTL of
another commit.

Until release 4.0 the bench declared each lane's ``result_metric`` 32 bits wide against the
port's 29, so the flattened bus reached the peak merge with each lane's metric shifted into its
neighbour's field, and the check planted metrics up to 2^31. The 252 mismatches that the check
then gave on the RTL of release 3.0 came from the bench. With 29-bit metrics it passed on the
RTL of release 3.0, and it passes on that of release 4.0.

``tests/unit/ctrl_a/check_search_path_test.sh`` then runs seven bad inputs at 8 lanes, each of
which must fail with its own line:

==========================================  ===================================================
Bad input                                   Line
==========================================  ===================================================
expected report 5 changed in one bit        ``report 5: ... expected ...``
the bench's lane metrics 32 bits wide       ``report 0: ... expected ...``
peak merge sweep one word short             ``sim.log line 1013 not understood: PEAK 0 511 x...``
peak select with the upper index winning    ``report 1: ... expected ...``
a tie
history ranking by an unsigned top byte     ``report 0: ... expected ...``
``history.sv`` missing                      ``no file .../core/history.sv``
no simulator                                ``FAIL no simulator``
==========================================  ===================================================

Capture front end and reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make capture-match`` runs ``tb_capture_match``, which holds ``capture``, ``capture_reader``
and their four ``sram_2p_512x32`` with the kit's models beside the same units of release 3.0,
and drives both from the same inputs at 6.25 ns. Each seed draws a ratio of sample to core
period from 1.25 to 8.0 and a slot strobe in 1 of 2 to 200 sample cycles, and about one sample
cycle in 16 carries no valid sample. The bench grants the buffers one at a time as the scheduler
does, and withdraws one grant in five during its capture. It starts reads of one or two passes
with the first sample at 0, near 512, near 1,023 or
anywhere, and of any length, and it reads the capture windows and the sample status through the
sample bridge at random, near the macros' boundaries in particular, while ``CTRL.ENABLE``
changes. The bench compares:

* the sample side's outputs (``filled``, ``arm_echo``, ``heartbeat`` and the bridge's
  acknowledge, tag and error) after every ``smp_clk`` edge,
* the samples to the lanes in order, with their value, first and last flags and pass,
* their timing: the reader's first sample 7 edges after the edge that samples ``read_start``
  (6 in release 3.0), one cycle between samples, and two cycles between passes exactly where a
  pass of odd length ends,
* the error, tag and data of every software read.

====  =======  =====  ===================  ================================
Seed  Samples  Reads  Joins of odd passes  Software reads (refused)
====  =======  =====  ===================  ================================
1     6,886    20     7                    253 (139)
2     9,053    31     11                   436 (220)
3     4,105    24     6                    324 (145)
4     9,482    26     5                    262 (109)
5     7,404    23     8                    537 (265)
6     9,107    22     9                    336 (165)
====  =======  =====  ===================  ================================

Each spoilt copy below must fail with seed 1.

==============================================  ================================================
Spoilt copy                                     Result
==============================================  ================================================
reader on the other macro of each pair          6,886 mismatching samples
no idle cycle after a pass of odd length        ``b_read_then_idle`` of ``cap_mem3`` fails
an idle cycle between every two passes          a sample 2 cycles after the one before, where 1
                                                is expected (next pass, pass of 232 samples)
capture writes by release 3.0's halves          4,861 mismatching samples, 65 software
                                                mismatches
software reads by release 3.0's halves          0 mismatching samples, 48 software mismatches
==============================================  ================================================

Peak merge
~~~~~~~~~~

``make peak-check`` runs ``tb_peak_match``, which holds ``peak_merge`` beside release 3.0's at 8
lanes, each with its own peak memories and the kit's models. The bench drives passes as the lanes
give them, random search fields, core resets and software accesses, one at a time as
the bridge makes them. It compares ``best_*`` and ``merge_taken`` at the same cycle, and
``sweeping`` at the same cycle but one cycle later for each software read during a sweep. It
checks each software answer at its offset from its own grant (writes +1, reads +2, refusals 0),
the expected best of every search, and an answer within 11 cycles of its request. A request that
meets the writes of a pass may be granted a cycle earlier or later than in release 3.0, because
the unit now keeps the cycle after a grant instead of the grant cycle.

====  ============  ======  =====  ===========================
Seed  Best results  Writes  Reads  Worst answer (release 3.0)
====  ============  ======  =====  ===========================
1     379           1,011   855    11 cycles (9)
2     378           983     814    11 cycles (9)
3     382           1,050   886    11 cycles (9)
4     382           987     881    11 cycles (9)
====  ============  ======  =====  ===========================

==============================================  ================================================
Spoilt copy                                     Result
==============================================  ================================================
upper index wins a tie in the segment compare   ``best`` differs at cycle 775
running best taken into a first pass            ``best`` differs at cycle 580
no hold of the memory after a software read     ``read_then_idle`` of ``peak_mem0`` fails
read answered one cycle early                   a software read answered 4 cycles after the
                                                request, release 3.0's in 3
an access granted just before a core reset      late refusal
answered without a refusal
sweep one word short                            ``sweeping`` differs
==============================================  ================================================

The assertion ``software_reads_only`` holds that only software reads the peak table. A seventh
copy, whose merge reads the table, must fail on it, and it did.

``make peak-proof`` runs SymbiYosys on ``peak_miter.sv``, which holds both merges at 8 lanes and
full widths with their peak memories cut out, for any results, search fields and resets that keep
the pass spacing (``pass_spacing``) and without software accesses. It proves by k-induction over
30 steps that ``best_*``, ``merge_taken``, ``sweeping``, the sweep counter, the event stages, the
writes and the running best's valid bit are equal in every cycle. A cover reaches searches of two
passes won by either pass, and the copies with the tie and first-pass faults fail at the
equality. The proof runs with Yices, and the merge holds compares of 29-bit metrics and small
counters but no wide sum.

==============  ===========================================  ======
Task            Result                                       Time
==============  ===========================================  ======
``proof``       PASS by k-induction                          51 s
``cover``       reached at step 31                           3 s
``tie``         FAIL at the equality, step 15                1 s
``first_pass``  FAIL at the equality, step 31                93 s
==============  ===========================================  ======

Search control, configuration registers and report queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make control-check`` runs three benches, each beside release 3.0's unit on the same inputs.

``tb_search_match`` runs ``search_control`` with ``uw_mem`` and ``hyp_mem`` on 60 searches: random
tables, lookups that let the next fetch run ahead, a lookup during a search, software reads and
writes during searches (writes only to beams that no search uses), table writes between searches
and a core reset every tenth search. It runs with three seeds, and with two more with
``+quiet=1``, without software accesses during searches. Each output stream of both units is
recorded and compared event by event, with an offset range for each:

================================  ==============  =============  =============================
Stream                            Quiet           With software  Seen with software (3 seeds)
================================  ==============  =============  =============================
write answers, refusals, lookups  0               0              0
and takes
read answers                      +2              +2             +2
starts after a fetch ahead        0               0 to +3        0 to +1
starts after a fetch on the take  +1              0 to +4        +1 to +3
loads ahead of the take           +1 to +2        0 to +6        +1 to +4
loads after the take              +1              0 to +6        +1 to +4
loads of the second pass          +1 to +2        0 to +8        +1 to +7
merge settings                    0 to +1         0 to +4        0 to +3
start settings and taps           0 to +1         0 to +4        0 to +3
================================  ==============  =============  =============================

Each run must also hold starts with and without a fetch ahead, and searches of two passes of 32
samples, which leave the least time for the second pass's loads.

``tb_config_match`` runs ``config_regs`` on 6,000 random accesses through the bridge, the units
answering after 0 to 11 cycles, status inputs changing at random, stops and core resets in
phases and a block reset now and then. ``tb_report_match`` runs ``report_out`` for 40,000 cycles
with ``rpt_ready`` high, low or random and reports offered at random. Both compare every output in
every cycle, with three seeds each.

Each spoilt copy must fail:

==============================================  ================================================
Spoilt copy                                     Result
==============================================  ================================================
an even hypothesis taken from the read          loads ahead of the take differ
register like the odd one after it
the halves of a hypothesis word swapped         loads ahead of the take differ
a ``hyp_mem`` read answered a cycle early       software read answers differ
table reads of ``hyp_mem`` on two cycles in a   ``read_then_idle`` of ``hyp_mem`` fails
row
a table read in the cycle before a software     ``software_slot_free`` fails
access
peak and history answers swapped                no answer to a read of the peak table, 186
                                                mismatching cycles
a register read answered while stopping         3,615 mismatching cycles
a pushed report sent ahead of waiting ones      1,603 mismatching cycles
the output register held full after             14,379 mismatching cycles
``rpt_ready``
==============================================  ================================================

``make control-proof`` runs three proofs with SymbiYosys and ABC's PDR, each from all registers
at zero. ``regs`` proves ``config_regs`` equal to release 3.0's at every output in every cycle,
with the units' answers free, and ``report`` proves the same of ``report_out`` with the gated
clocks and the resets free. ``hyp_port`` proves that ``search_control``, with its memories cut
out, never enables ``hyp_mem`` in the cycle after a read, for any inputs under which the bridge
holds ``sw_select`` while its request is high. The proofs of equality fail on the copies with
swapped answers, a read while stopping and the report order, and ``hyp_port`` fails on the copies
with back-to-back reads and a read before a software access in a bounded check with Z3.

History unit
~~~~~~~~~~~~

``make history-check`` runs ``tb_history_match``, which holds ``history`` beside release 3.0's,
each with its own copy of the kit's SRAM models, on eight seeds of 2,000 random updates, some cut
short by a reset. Filter shifts, ``report_ready``, software reads and writes, many of them to the
words of the beam under update, and core and block resets are random. It compares the reports,
``sweeping`` and the software answers in every cycle at an offset of 0, and reads back every
memory word at the end. Each seed compared about 176,000 cycles without a mismatch.

==============================================  ================================================
Bad input                                       Result
==============================================  ================================================
reports expected one cycle later                359 mismatches
the remainder mask of the filter's rounding     378 mismatches
term taken wrong
the rank's top byte compared unsigned           4,766 mismatches
the scan reads allowed one step early           6,171 mismatches
the old state kept for a first update           3,081 mismatches
==============================================  ================================================

``make history-proof`` proves with SymbiYosys that the two units agree at every port and every
register they share in every cycle, from all registers at zero, for any inputs and any data from
the macros, whose inputs are among the registers compared. The unit's own registers are proved to
keep the relations of its table in the units chapter, and the reads of release 3.0 to return in
order. Yices can pass a false property on 64-bit sums, so the k-induction of depth 4 runs whole
with Yices and again as a base case of depth 6 with ABC and an induction step with Z3.

====================  =================================================  ======
Task                  Result                                             Time
====================  =================================================  ======
``proof``             PASS by k-induction (Yices)                        10 s
``base``              PASS to depth 6 (ABC)                              3 s
``step``              induction passes (Z3)                              90 s
``remainder``         FAIL at the equality, step 5                       4 s
``unsigned_top``      FAIL at the byte flags, step 10                    41 s
``scan_early``        FAIL at the held operation, step 6                 8 s
``first_kept``        FAIL at the equality, step 5                       2 s
====================  =================================================  ======

The step task runs the induction alone, so SymbiYosys ends it undecided and the script reads the
engine's line instead.

Watchdog margins
~~~~~~~~~~~~~~~~

This records the check on the RTL of release 4.0, whose limit is fixed at seven. The same bench
now runs on the scheduler of release 5.0 with the limit taken from ``CTRL.WATCHDOG`` (section
Watchdog limit by field).

``make watchdog-margins`` runs the scheduler's unit bench ``tb_watchdog``, in which a buffer is
granted and never filled while the heartbeat changes every 32.552 ns. A change that the first
synchronizer register resolves late is modelled, at random, by holding it back until just after
the next core edge. The bench runs core periods of 5.43, 6.25, 6.6, 7.0 and 7.23 ns (ratios
5.995 to 4.502), each with 240 single lost edges, every other one at the phase that gives the
narrowest seen spacing. It fails on a running clock withdrawn, on a single lost edge unseen or
withdrawn without a discard, and on a period whose runs do not reach both the widest running
spacing and the narrowest spacing around a lost edge. The script requires a limit of 7 in the RTL and runs copies with other
limits, each of which must fail with exactly the cases that the bounds of the reset and
clock-stop specification predict.

==================  ==================  ==================================================
Limit and periods   Must                Result
==================  ==================  ==================================================
7, all five         pass                passed, every lost edge withdrawn, running changes
                                        at most 7 cycles apart
6, all five         fail at 5.43 and    5,906 errors, running clock withdrawn at 5.43 and
                    6.25 ns             6.25 ns only
8, all five         fail at 6.6, 7.0    420 errors, lost edges unseen at 6.6, 7.0 and
                    and 7.23 ns         7.23 ns only
7 at 7.8125 ns      fail                139 errors, lost edges unseen
7 at 5.42 ns        fail                6 errors, running clock withdrawn (ratio 6.006)
==================  ==================  ==================================================

The model's watchdog tests (``model/test_watchdog.py``, in ``make model``) hold the same bounds:
138.2 to 184.3 MHz for limit 7, a running clock withdrawn by limit 6 at 160 MHz, a lost edge
missed by limit 8 at 6.6 ns and by limit 7 at 128 MHz.

Split nets
~~~~~~~~~~

``make split-net-check`` reads the routed layout with ``flow/split_nets.tcl`` and lists each
signal net whose pins fall into more than one piece of its wire, or where five shapes of the net
meet at one point of a layer. The sign-off's extraction can read such a net in pieces, as it did
with ``net5080`` of release 3.0's first route. The check fails on any net that it lists, and the
route stage routes such nets again and stops if any is still found. ``tests/split_nets_test.sh``
first runs the check on two layouts that ``tests/cases/make_split_net_cases.py`` writes from
that net and on spoilt copies of them:

==========================================  ================================================
Layout                                      Result
==========================================  ================================================
the first route of ``net5080``              fails, 5 shapes meet at Metal2 (48.000, 693.840)
the net routed again                        passes, 0 of 1 routed nets
a wire segment removed                      fails, pins in 2 pieces
the via to one pin removed                  fails, no wire reaches that pin
a second net without wire                   fails, not routed
no wire at all                              fails, no routed net
no layout                                   fails
==========================================  ================================================

All seven cases ended as listed. No result of the check on a routed layout of release 4.0 is
recorded here.

Known limits
~~~~~~~~~~~~

These gaps of the release 4.0 checks are known:

* The reader models of the search path and control benches send the passes of a search back to
  back. The idle cycle after a pass of odd length reaches the search control and the peak merge
  only in the locked bench, whose beams 13 and 14 have passes of odd length, and the lanes also
  in the lane check, which parts passes by up to 12 idle cycles.
* ``make capture-match`` gives no core or sample reset after the first.
* ``make peak-proof`` leaves software accesses out, which only the side-by-side bench covers.
* The locked bench cannot tell a watchdog limit of seven from eight or nine (section Edge loss).

Capture latency check
---------------------

The first registered read data of a capture must follow its capture-done strobe by at most one
sample cycle plus 7 core cycles, 76.30 ns at 6.25 ns. The strobe is the ``smp_clk`` edge that
writes the capture's last sample into the SRAM, found as the edge at which port A of the
buffer's odd memory is enabled for a write at address 511. ``filled[k]`` of ``capture`` rises
on the same edge, and the bench prints how long after the strobe it rose. The read data is taken
at the ``core_clk`` edge after which the port B read register of the memory that holds sample
WINDOW_START (``b_rdata`` of ``sram_2p_512x32``) first holds that sample of the capture.

Both events are inside the block, so the check has a bench of its own,
``tests/latency/tb_capture_latency.sv``, which runs the RTL of ``ortler_nbm`` and probes them by
hierarchical reference. After the block reset the bench writes beams 8 and 11 from
``beam_table.hex`` and ``hyp_table.hex``, sets ``CTRL.ENABLE``, queues nine requests and holds
``rpt_ready`` high. It answers every tune and gives an idle slot of 1,024 valid samples about nine
sample cycles after ``tune_req`` falls. The upper bits of Q number the capture, so a read register
never holds the awaited word before the read. The beams (WINDOW_START 100 and 900) change after
every second capture, and the buffers alternate, so both buffers are read.

Before each slot the low phases of eight ``smp_clk`` cycles are stretched together to set the
phase of the strobe against ``core_clk``. A single period longer by a whole core cycle could miss
the watchdog's limit and withdraw the grant. The first capture runs at the phase it finds and
gives the offset from the slot to the strobe. The other eight place the strobe 0.05 ns after a
``core_clk`` edge plus 0 to 7 eighths of a core period. The strobe just after an edge is the worst
case, because the synchronizer then waits almost a whole core cycle. Each previous search has
ended before the next strobe, as at the nominal rates.

The root gate is open at every strobe. A granted buffer keeps the scheduler busy, so only a stop
can close the gate during a capture, and the read then waits for the end of the stop. The bench
counts the core cycles with the gate closed during the captures and prints them.

``tests/latency/capture_latency.sh`` runs the bench with the simulator command at the period of
the first clock in ``design.json``, and ``make latency-check`` calls it. Each capture prints its
phase, its latency and the delay of ``filled`` after the strobe. The run prints the latest
``filled`` and the earliest read for information, and the line ``latency worst X ns, limit
76.30 ns``. The check fails, with a line that starts with ``FAIL``, when

* the bench gets no core period,
* the worst latency is over the limit,
* a capture is not read within 256 core cycles of its strobe,
* a strobe misses its planned phase by more than 1 ps,
* fewer captures are measured than were given, or none at all.

=================  ==========================================================
Plusarg            Effect
=================  ==========================================================
``+period_ns=T``   core period, which the script takes from ``design.json``
``+limit_ns=R``    limit in ns instead of one sample cycle plus 7 core cycles
``+captures=N``    number of captures, 9 by default and at most 63
=================  ==========================================================

The script passes further plusargs in ``LATENCY_PLUSARGS``. ``tests/latency_test.sh``, part of
``make check-tests``, runs the check as it stands, with a limit of 40 ns and two captures, and
with no capture, and expects the two failures. Its case with 40 ns expects capture 1 at
56.20 ns, the latency at 6.25 ns, and gave that line at commit f5851ea. Up to release 3.0 it
expected 62.45 ns at 7.8125 ns.

=================================  ==========  ===========  ============  ======================
RTL                                Period      Worst        Earliest      ``filled`` after the
                                               latency      read          strobe
=================================  ==========  ===========  ============  ======================
``filled`` one sample cycle late   7.8125 ns   94.68 ns     87.84 ns      32.55 ns, FAIL
``filled`` on the write edge       7.8125 ns   62.45 ns     55.61 ns      0 ns, PASS
release 4.0                        6.25 ns     56.20 ns     50.73 ns      0 ns, PASS
=================================  ==========  ===========  ============  ======================

Every row comes from nine captures with the default seed. The first two ran on the RTL of
commit 67db434 and of commit 58df345, which moved ``filled`` to the write edge, against a limit
of 87.24 ns. The write of the last sample and the rise of ``filled`` then share an edge. The core
reads the last sample only after the ``filled`` synchronizer, the buffer table and the search
start. Software reads a buffer only after its grant has fallen.

Both window starts of the bench are even, so every first read of release 4.0 came from an even
macro (``cap_mem0`` or ``cap_mem2``), and the check times no first read from an odd macro.

Mutant proofs
-------------

A mutant that no port can show is proved equal to the RTL instead of being tested.
``make mutant-proofs`` runs ``tests/mutants/prove.sh``, which writes the mutated copy of the
unit with ``tests/mutants/mutate.py`` and runs SymbiYosys on it, with ABC's PDR for the proofs
and a bounded check with Yices for the bad inputs. Each proof must pass within 600 s and each bad
input must fail, or the script fails. The proofs of the release 2.0 and 2.1 draws run on the RTL
of release 2.1 (commit 7ddee6a), whose lines they name. Those of the release 3.0 draw run on the
head's RTL and name the lines of release 4.0's reader and search control. They read
``sram_1p_512x64`` as a black box, so the script takes the wrapper's assertion out of their copy.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Proof
     - Claim
     - Bad input
   * - ``table_wdata.sby``
     - ``search_control`` with mutant 111 equals the RTL at every output and at the pins of
       ``uw_mem`` and ``hyp_mem``, while ``sw_wdata`` holds in every cycle that follows one with
       ``sw_req_search`` high
     - task ``free_wdata``, without the hold of ``sw_wdata``: fails at step 7, at the write
       data of ``hyp_mem``
   * - ``bridge_fields.sby``
     - ``config_regs`` holds ``sw_wdata`` in every cycle that follows one with
       ``sw_req_search`` high
     - task ``loaded``, the access fields loaded whenever the request is seen: fails at step 5
   * - ``smp_first_reset.sby``
     - ``capture_reader`` holding both the RTL's ``smp_first`` and that of mutant 94 of the
       release 4.0 draw (mutant 95 of release 3.0, ``smp_first`` never reset), each loaded from
       the one ``near_first``, agree whenever ``smp_valid`` is high and from the first clock
       edge after the reset, from any start of the mutant's register. The mutation changes only
       that register's reset and load, so the reader's other outputs are the same logic in both.
       Two covers reach the registers apart and a pass's first sample
     - task ``unloaded``, the mutant's register never loaded: fails at step 1
   * - ``lane_first.sv`` (Yosys equivalence)
     - a lane reads ``smp_first`` only together with ``smp_valid``: the lane equals one fed
       ``smp_valid && smp_first``, 3,718 nets compared from any common state
     - ``lane_ungated``, ``start`` taken from ``smp_first`` alone: 35 nets unproved
   * - ``search_first.sv`` (Yosys equivalence)
     - ``search_control`` reads ``smp_first`` only in its run step: it equals a copy fed
       ``smp_first`` masked by that step, 1,208 nets compared
     - ``search_ungated``, the pass load without the run step: 1 net unproved

``make mutant-proofs`` also runs ``tests/mutants/register_known.sh`` on the RTL of release 2.1
and of the head. It proves bit 0 of the register offset held at 0 in the decode of known offsets
(mutant 3 of the release 2.1 draw, mutant 28 of the release 3.0 and 4.0 draws) equal at the ports
of ``config_regs`` (284 and 306 nets), and the release 2.0 decode different there.

Mutant 95 differs at the reader's ``smp_first`` only while the core reset is asserted and up to
the first clock edge after it, when ``smp_valid`` is low and ``search_control`` is in its idle
step, since the same reset and clock hold both. The three proofs together show that it changes
no port of the block. That ``search_control`` leaves its idle step only on a clock edge rests on
the RTL, which resets ``search_state`` with ``smp_valid``, and is not proved.

The miter, ``table_wdata_miter.sv``, drives both copies of ``search_control`` from the same
inputs. Both memories are cut out of each copy: the copies take the same read data, free in
every cycle, and show the memory pins as outputs. A pin is compared only where the macro takes
it, the enables always, the write enable and address while enabled, and the write data and the
half select while writing. Two memories that start alike and see the same pins return the same
data, so pins that agree in every cycle justify the shared read data. Both copies start with
every register at 0, and every input is free in every cycle, the three resets included. The
asynchronous resets act as synchronous ones, as SymbiYosys takes them in a design with one
clock.

The hold is what ``config_regs`` gives. It loads the access fields only in its idle step and
raises ``sw_req_search`` only in its memory step. Both units run on the gated core clock and
are reset by the block reset, so the two proofs together show that mutant 111 changes nothing
at the ports of the block.

On the RTL of release 2.0 all four tasks ended as expected, each within 2 s.

On the RTL of release 4.0 the earlier proof of ``smp_first_reset``, with two readers, did not end
within 600 s (it passed after 1,514 s run alone). The proof above, with one reader and both
registers, decides at once, and ``make mutant-proofs`` passes its 15 cases in 18 s.

==============================  ===========================================================
Task                            Result
==============================  ===========================================================
``table_wdata`` proof and       PASS, and FAIL at step 7, each within 1 s
``free_wdata``
``bridge_fields`` proof and     PASS, and FAIL at step 5, each within 1 s
``loaded``
``smp_first_reset`` proof       PASS within 1 s, and both covers reached
``smp_first_reset`` unloaded    FAIL at step 1
``lane_first``                  equal, 3,718 nets compared
``lane_ungated``                different, 35 of 3,718 nets unproved
``search_first``                equal, 1,208 nets compared
``search_ungated``              different, 1 of 1,208 nets unproved
``register_known.sh``           mutant equal on the RTL of release 2.1 and of the head,
                                release 2.0 decode different
==============================  ===========================================================

The proofs on release 2.1's RTL show that mutant 111 and mutant 3 of that draw change nothing at
the ports of release 2.1. The search control and configuration registers of release 4.0 differ
from release 2.1's, so these proofs do not carry over to them.

The sign-off drew its mutants from the RTL of release 4.0: 27 of 30 were caught in all and 16 of
20 among the control mutants (90% and 80%). Survivor 28 is proved equal as above. Survivors 90
and 100 are the faults of case E5, with the change text of the release 3.0 draw. Survivor 94 is
proved by ``smp_first_reset.sby``. Survivors 0, 12 and 109 change a unit without reaching a port
that the bench checks. ``make mutant-survivors`` writes each into a copy of the RTL, runs the
unit's check on it and expects it to fail, and runs the same checks on the unchanged copy, which
must pass (3.4 s).

=======  ===========================================  ===================  ==============================
Mutant   Change                                       Check                Result
=======  ===========================================  ===================  ==============================
0        ``segment_equal`` of lanes 5 and 7,          ``make peak-check``  wrong best in 4 of 4 seed runs
         segment 1, inverted
12       ``sw_read_memory`` inverted, turning over    ``make peak-check``  wrong answer data at writes
         on every edge                                                     in 4 of 4
109      ``draining`` of lane 2 held at 1             ``make lane-check``  13,599 idle gated edges
=======  ===========================================  ===================  ==============================

Mutant 12 answers every read from the right memory, since its register turns over four times
between ``sw_go`` and the answer, and differs only in the data of write and refusal answers,
which the bridge passes to ``ahb_hrdata``.

Lane clock gate
---------------

Release 3.0 gates each lane's datapath clock (units description, section Lane clock). The
function at the lane's ports must stay that of release 2.1, commit 7ddee6a. Two checks compare
the gated lane with that lane, which ``tests/unit/lane/release.sh`` writes from the commit
with its modules renamed (``lane_release``, ``nco_release`` and so on). Both checks rest on
the pass protocol that each lane asserts (``pass_opens_first``, ``pass_contiguous``): a
sample that is not a pass's first follows a sample of the same pass, and after a sample that
is not a pass's last comes the next one. The assertions run in every bench of the block, in
Verilator and in the simulator.

Side-by-side bench
~~~~~~~~~~~~~~~~~~

``make lane-check`` runs ``tests/unit/lane/match.sh``, which simulates ``tb_lane_match`` with
both lanes on the same inputs. Every cycle it compares all five outputs of the two lanes, with
unknowns compared as values, and it counts the gated clock's edges in idle cycles: no load, no
sample, ``scan_en`` low, and eight or more edges since the last sample. The count must be 0.

The stimulus follows the protocol and nothing else. A search has one to four passes sent back
to back, of 32 to 100 samples in most cases, 1 to 31 samples in one of ten and 200 to 1055 in
one of ten. Passes are sometimes parted by up to 12 idle cycles, and searches by 0 to 300. In
every cycle a load comes with odds of 1 in 16, new taps and a new ``window_start`` with 1 in 40
each, and a one-cycle ``scan_en`` pulse with 1 in 300, during passes too. One pass in 30 is cut
by a core reset of 1 to 3 cycles, anywhere in the pass or its drain. Samples are random 12-bit
values with the extremes and zero mixed in, and one pass in eight is constant, for ties.

====  =======  ======  ======  =======  ===============  ===========  =================
Seed  Cycles   Passes  Resets  Results  Nonzero metric   Gated edges  Idle cycles
====  =======  ======  ======  =======  ===============  ===========  =================
1     129,067  985     30      891      889              115,333      13,604, no edge
2     146,222  975     28      869      865              135,334      10,756, no edge
3     134,743  953     38      830      826              121,640      12,947, no edge
4     125,000  914     24      789      789              113,295      11,609, no edge
====  =======  ======  ======  =======  ===============  ===========  =================

Each bad input below must fail, or the script fails.

==========================================  ================================================
Bad input                                   Result
==========================================  ================================================
drain one edge short (``tag_last[4:0]``)    1689 cycles differ
drain one edge long (``tag_last[6:0]``)     no cycle differs, 232 gated edges while idle
``load`` left out of the enable             31,793 cycles differ
a gap in the middle of a pass               ``pass_contiguous`` fails, and 76 cycles differ
a sample before a pass's first              ``pass_opens_first`` fails
==========================================  ================================================

Proof
~~~~~

``make lane-proof`` runs ``tests/unit/lane/prove.sh``, which runs SymbiYosys on
``lane.sby``. The miter ``lane_miter.sv`` drives the gated lane and the release 2.1 lane from
the same inputs and asserts that their outputs agree at every step. The gate is the kit cell's
latch model (``tests/unit/cross/sg13g2_slgcp_1.sv``), with two steps a clock cycle.

The multipliers and adder trees make a plain miter far too hard for the solver (a bounded run
had not finished step 13 after a minute). The proof therefore cuts the arithmetic out of both
copies. Each cut register below takes any value at its clock's edge and holds between its
edges. Where both copies clock it at the same step with the same support, it takes the same
value in both. This stands for every function of the support, the real one included, so a
pass of the cut model is a pass of the lane. The NCO, the sine table, the delay line, the tap
controls, the peak select and all control stay as they are.

=====================================================  ==========================================
Cut registers                                          Support
=====================================================  ==========================================
rotator products (four)                                input samples, sine, cosine
correlator partial sums                                delay line, swap and negate flags
correlator corrections                                 negate flags
correlator sums                                        partial sums, corrections
squares (three)                                        correlator sums
metric                                                 squares
=====================================================  ==========================================

The assumptions are:

* One clock, toggling every step. Every input, the asynchronous reset included, changes only
  with its rising edge, as the search control's and capture reader's registers drive them.
* The pass protocol above, outside reset.
* Both copies start with every register at 0 and the cut registers alike. The induction step
  starts from any state that meets the invariants, so the claim holds from every such state.

Yices proves the claim by k-induction at depth 4 with the help of invariants in the miter.
The control registers, the table registers and ``timing`` are alike in both copies. A
harness counter ``synced`` counts the edges in a row at which the gated clock ran since a pass
start, and each datapath stage is alike once ``synced`` has passed its depth (1 for the phase
and the sine and cosine, 2 for the products, 3 + p for line position p, 35 to 38 for the
partial sums, sums, squares and metric). The input samples and tap controls are alike after one
gated edge in a row, the corrections after two. A tag at stage k implies ``synced`` of at least
32 + k and a pass still open or its last tag at stage k or below, and ``draining`` equals the
OR of ``tag_last``. The miter also asserts that the gate is shut in the low phase before every
idle edge, with idle defined as in the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Task
     - Input
     - Result
   * - ``proof``
     - the lanes of the head
     - PASS by k-induction, 9 s
   * - ``cover``
     - a result with a nonzero metric
     - reached at step 77, 29 s
   * - ``early``
     - drain one edge short
     - FAIL at step 13, on the ``draining`` invariant
   * - ``late``
     - drain one edge long
     - FAIL at step 16, the gate open while idle
   * - ``no_load``
     - ``load`` left out of the enable
     - FAIL at step 5, at the ports
   * - ``free_passes``
     - the protocol not assumed
     - FAIL at step 1, a pass open without its first sample

The bad inputs of the proof fail on an invariant first, except ``no_load``. That the short drain
and a gap in a pass change the ports is shown by the side-by-side bench. The cut model does
not check the arithmetic itself, which is the same RTL in both lanes. A change to the
arithmetic of only one lane would be caught: with the best metric loaded plus one, the
induction fails at the ports.

Release 3.0
-----------

This section records how release 3.0 was verified, at 7.8125 ns. One of its checks, ``make
equiv-units``, has left the project since (section Release 4.0).

Release 3.0 keeps the bench of release 2.1, which is locked with its test cases and a pending
list of one row ``*``. It judges the function of the gated RTL and of both netlists, and its
``workload`` run gives the activity of the power check. Every run passed on the RTL in
Verilator and in the simulator, and under the sign-off command on the synthesized and routed
netlists from random and all-ones starts, ``idle_reset`` with its phase on ``scan_clk``
(``test_mode`` high, ``scan_en`` low) included (run r25).

============================  ===============================================================
Change                        Shown by
============================  ===============================================================
lane gates                    the lane's proof against release 2.1's lane under the reader's
                              protocol, and the side-by-side bench with its idle edge count
                              (section Lane clock gate); the protocol assertions in every run
bank gates                    ``make equiv-units``: each gated unit equals release 2.1's,
                              with its gates read as enables; ``make equiv``: the routed netlist
                              equals the RTL (section Bank clock gates)
test enables                  ``make clock-gate-check``: every lane and bank gate takes
                              ``scan_en``, the root gate ``test_mode``; seen failing on four bad
                              netlists in ``make check-tests``
scan through the gates        the scan shift check through all 16 chains of the routed
                              netlist, with ``scan_en`` high
============================  ===============================================================

The sign-off drew its mutants from the gated RTL: 29 of 30 were caught in all, 17 of 20 among
the control mutants. The survivors are mutant 28 (mutant 3 of the release 2.1 draw, proved equal
by ``make mutant-proofs``), 90 and 100 (design review, case E5) and 95, which ``make
mutant-proofs`` proves to change no port (section Mutant proofs). No mutant of the draw holds a
gate open longer. Such a mutant changes no port, so the sign-off's bench would miss it; the lane
bench's count of gated edges while idle catches it for the lanes. For a bank gate ``make
equiv-units`` catches one wherever the extra edges load a value that release 2.1's unit does not,
as it did for the drop gate of ``scheduler`` opened also by ``pop``; one whose extra edges load
only the value held is caught by no check.

Bank clock gates
~~~~~~~~~~~~~~~~

The bank gates of release 3.0 (units manual, section Bank clock gates) change no function and no
port of the block. The checks below show it.

=============================  ===============================================================
Check                          Claim
=============================  ===============================================================
``make equiv-units``           Each of ``peak_merge``, ``search_control``, ``report_out``,
                               ``scheduler`` and ``config_regs``, synthesized
                               alone with ``scan_en`` held at 0, equals the same unit of the
                               release 2.1 RTL, where its gates are enables. The top only
                               passes ``scan_en`` on to these units.
``make equiv``                 The synthesized netlist equals the RTL, gates in both.
``make clock-gate-check``      Every ``sg13g2_slgcp_1`` but the root gate has its ``SCE`` on
                               ``scan_en``, the root gate on ``test_mode``, and no
                               ``sg13g2_lgcp_1`` is present.
``make unit``, ``bench-sim``   The unit benches and every run of the bench pass on the RTL.
``make bench-sim``             Every run of the bench passes on the synthesized netlist with
with ``BENCH_NETLIST``         the kit's cell models, the gates' latches included.
``make mutant-proofs``         The proofs of the earlier draws' mutants run on the release 2.1
                               RTL, which the gated units equaled, and those of the release 3.0
                               draw on the RTL of release 3.0.
=============================  ===============================================================

The unit benches of ``config_regs``, ``report_out`` and ``scheduler`` start ``block_rst_n`` with
a falling edge. A register behind a closed gate sees its asynchronous reset only at that edge,
and a reset given as the initial value of a declaration has none.

These faults were each seen failing once, on local copies that were not committed:

================================================  ==========================================
Fault                                             Result
================================================  ==========================================
``SCE`` of every bank gate on ``test_mode`` in    ``idle_reset`` on the netlist fails with
the synthesized netlist                           "tune_req stays low for 64 scan_clk cycles
                                                  with test_mode high", then the watchdog
the same netlist, checked                         ``make clock-gate-check`` fails at the
                                                  first gate on ``test_mode``
the drop gate of ``scheduler`` opened also by     ``make equiv-units``: ``scheduler``
``pop``                                           NOT-EQUIVALENT (exit 1)
the drop gate's enable taken from the tune gate   ``make equiv``: NOT-EQUIVALENT (exit 1)
in the netlist
================================================  ==========================================

With ``SCE`` tied low the bench's ``idle_reset`` run passes on the netlist, because the bench does
not shift. Only the scan shift check on the layout's chains shows that fault.

Release 2.1
-----------

This section records how release 2.1 was verified. Its patched copy and the targets named
``eco-*`` below, except ``eco-check-tests``, have left the project since (section Release 4.1).

Release 2.1 adds STATUS.WITHDRAWN, CTRL.CLEAR_WITHDRAWN and REVISION (interface manual, section
Registers). Its RTL, bench, model and unit benches were patches in ``eco/`` that ``make
eco-source`` applied to a copy in ``build/eco/src``. The patched bench keeps every run and check
of the head of its time and adds these:

==================  ==========================================================================
Run                 Added check
==================  ==========================================================================
``stop_restart``,   At every repeated tune STATUS is read and WITHDRAWN must be 1, unless the
``core_reset``,     last clearing write ended after the earliest time at which the discard can
``smp_reset``,      have happened. CTRL is then written back as read, with bit 8 set, which
``reset_min``       clears the flag. Each run prints how many repeated tunes it checked, and
                    fails when it checked none.
every run           WITHDRAWN reads 0 at the end, after the last clear or where no tune was
                    repeated; ``core_reset`` also reads 0 right after its first dropped search.
``ahb_errors``      REVISION reads 0x0000_0201 with OKAY, a write to it ends in ERROR and
                    changes nothing. With a search granted the core is stopped: REVISION and ID
                    end in ERROR. The restart discards the capture and WITHDRAWN reads 1. A
                    read-modify-write of CTRL that clears ENABLE keeps it, a write of bit 8
                    clears it.
==================  ==========================================================================

The top level cannot place a discard and a clearing write in one core cycle, so the patched unit
bench of ``config_regs`` does: of ten discards, three come before, one in and six after the cycle
of a clearing write, and the flag must stay set for the one in that cycle. The same bench reads
REVISION, writes it, takes 0x20 as the first unmapped offset, keeps the flag through CTRL writes
with bit 8 at 0, refused and unaligned writes and a clearing write while stopping, and clears it
by bit 8 and by the block reset. The patched unit bench of ``scheduler`` checks that every
discard lasts one cycle, comes only with a buffer granted, and that the discards equal the
repeated tunes. The patched model holds the same rules, with 19 tests of its own.

``make eco-bench-release`` runs the patched bench on the release 2.0 RTL, in the simulator and in
the sign-off's bench check of the ECO configuration with the release 2.0 design file. It passes
only when exactly the runs that meet the change fail, each first on a message of the change,
and the others pass (``tests/eco/release_bench.sh``, seen failing on the patched RTL's passing
logs and on a wrong run count).

==================================  ===================================  ==================
Runs                                Release 2.0 RTL                      Patched RTL
==================================  ===================================  ==================
simulator, 12 runs                  6 fail on the change, 6 pass         12 of 12 pass
Verilator, sign-off bench check     FAIL, 12 of 18 items                 PASS, 18 of 18
patched unit benches                ``tb_config_regs`` fails             4 of 4 pass
==================================  ===================================  ==================

The first failing lines on the release 2.0 RTL in Verilator::

    fail run/test=stop_restart: BENCH FAIL at 117055.300 ns: STATUS.WITHDRAWN reads 0 at repeated tune 1 of beam 8, after the discard of its capture
    fail run/test=ahb_errors: BENCH FAIL at 581595.300 ns: REVISION read ends in ERROR with 00000000, expected OKAY with 00000201

Faults planted by hand in the patched RTL and run in the simulator:

====================================  ================================================
Fault                                 Caught by
====================================  ================================================
discard of buffer 0 only              ``stop_restart``, ``smp_reset``, ``core_reset``,
                                      ``reset_min``
no flag after a core stop             ``stop_restart``, ``reset_min``, ``ahb_errors``
no flag from the watchdog             ``stop_restart``, ``smp_reset``, ``core_reset``,
                                      ``reset_min``
every CTRL write clears               ``ahb_errors``
a dropped search sets it              ``core_reset``, ``reset_min``
the flag in bit 15                    the five runs above
the clear wins in the same cycle      the ``config_regs`` unit bench only
====================================  ================================================

The monitor's accesses move the timing of the stop and reset runs slightly against the head's,
so the number of repeated tunes that a run sees can differ between bench versions (``reset_min``
saw 11 in an earlier version, 8 now).

The sign-off of the ECO configuration draws its mutants from the patched RTL. Its new survivor,
mutant 3, holds bit 0 of the register offset at 0 in the decode of known offsets, which leaves
every offset from 0 to 7 known and every other unknown. ``make eco-mutant-proofs`` proves it
equal to the patched RTL at the ports of ``config_regs`` with Yosys's equivalence passes, and the
release 2.0 decode different there (``tests/mutants/eco_register_known.sh``).

The change itself is proved against the synthesized patched RTL twice: by the ECO stage, which
compares every register input and output under random patterns and proves the next state of
every register of ``config_regs`` and ``scheduler`` with Z3, and by the equivalence check of the
routed ECO netlist with the patched RTL (``make eco-equiv``). The stage's checks are seen
failing on three spoilt changes and on the layout without the patch (``make eco-check-tests``).

The spare flip-flop that holds WITHDRAWN is in no scan chain. Scan can therefore neither load
nor observe it: a stuck-at fault on its ``D``, ``Q`` or clock, and the faults of the gates that
reach only its ``D`` (the clearing and holding logic and the discard), are not covered by the
chains. Its ``Q`` reaches STATUS bit 14 through two gates into a scan register, and it reads 0
after the block reset, so a ``Q`` stuck at 1 can be seen in a capture of that register but a
``Q`` stuck at 0 cannot. The other gates of the change
feed scan registers and are covered as any logic is.
