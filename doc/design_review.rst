Ortler-NBM design review
========================

The plan was reviewed against the requirements by reviewers who had no part in it. Each
finding below came with a failing case, and the plan was fixed before the RTL was written.
The second table holds the cases of a second reading of the plan, the third those of the
review of the release 2.0 plan, the fourth those of the release 2.1 plan, the fifth those of
the release 3.0 plan and the sixth those of the release 4.0 plan. Bench runs are named by their
``+test`` argument (see the verification chapter).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A stop closed the root gate with a report offered, so the neighbor took the report on
       every edge while the gate was closed and once more after the restart. A wake event during
       a stop could reopen the gate after ``stop_ack``.
     - critical
     - The stop waits until the offered report is taken and the bridge is idle, offers no new
       report, then closes the gate and raises ``stop_ack``. No wake event opens the gate while
       ``stop_ack`` is high.
     - ``stop_restart`` with ``stop_req`` rising while a report is offered and ``rpt_ready``
       low; assertion that ``rpt_valid`` is low while ``stop_ack`` is high; the scoreboard
       counts each search number once.
   * - R2
     - A core reset lost or repeated finished searches: a buffer release still waiting at the
       sample side was returned to idle, and queued reports were cleared.
     - critical
     - Buffer ownership, search numbering and the report queue are in the block-reset group.
       A core reset drops only the search not yet queued, and frees its buffer.
     - ``core_reset``: reset after a report's acceptance with ``smp_clk`` stopped, and with
       four reports queued under ``rpt_ready`` low.
   * - R3
     - A sample reset freed or erased buffers that were not its own, so a buffer under search
       was rewritten and a completed capture lost.
     - critical
     - The sample side captures only into a buffer granted to it. A sample reset clears only the
       capture being written; the grant is a level and survives, so the capture restarts.
     - ``smp_reset``: reset in each cycle of the capture-done transfer, and while one buffer is
       searched and the other captures.
   * - R4
     - A fabric reset dropped queued searches and erased the history of all 64 beams.
     - critical
     - The fabric reset clears only the AHB slave and the fabric ends of the bridges.
     - ``fab_reset`` with three requests queued: all three report, ranks unchanged.
   * - R5
     - After a fabric reset of an idle block, the configuration reset could not be released,
       because its synchronizer ran on the gated clock with the gate closed.
     - major
     - Every reset synchronizer of the core clock runs on the ungated branch, and a reset
       release or sweep keeps the gate open.
     - ``idle_reset``: each reset with the gate closed, then an access in the first cycle after.
   * - R6
     - A timed-out AHB access stayed in the crossing and ran after the sample clock restarted; a
       queue push answered ERROR just before ``stop_ack`` ran later, and a retry searched twice.
     - major
     - One forwarded access per domain, later ones ERROR at once; status-level ERROR for a
       stopped or reset domain; no core-side execution while stopping; a read-only sample window;
       tagged acknowledges.
     - ``ahb_errors``: writes and reads to a stopped and a reset core and a stopped sample
       domain end in ERROR within 16 fabric cycles, with no effect after the restart.
   * - R7
     - An asynchronous core reset inside an SRAM's sampling window could drop the address of a
       write already enabled, corrupting tables that are never rewritten.
     - major
     - SRAM enables and signals into the block-reset group come from registers that the
       clocked copy of the core reset clears, two stages after any asynchronously reset data;
       SRAM address and data registers have no reset.
     - ``sram_reset``: core reset at each cycle offset of memory writes from AHB and from the
       history unit, tables read back.
   * - R8
     - In shift mode ``scan_clk`` drives every core sink through the core tree, so a core tree
       that meets 3.0 ns can fail the 2.7 ns of ``scan_clk``, and an early sample branch breaks
       the 0.6 ns skew of the single shift domain.
     - major
     - The core tree is built to about 2.5 ns, ``scan_clk`` enters beside ``core_clk``, the
       sample and fabric trees are balanced to the core's latency, and the I/Q hold is met
       with data-path delay.
     - The insertion and skew script on every routed layout, per mode and corner.
   * - R9
     - The ungated stop-control registers arrived about 1 ns before the gated registers,
       breaking the core skew and the 300 ps rule for the ``stop_ack`` register.
     - major
     - The ungated branch is delayed to match the gate and the gated tree.
     - The insertion and skew script; sign-off's clocks check.
   * - R10
     - A software access to a capture buffer under search, or to a table during its sweep,
       waited hundreds of cycles and ended in ERROR although the domain ran.
     - major
     - Capture buffers are read only while the block is disabled; every other owner gives
       software a cycle at least every 8 cycles, sweeps included.
     - ``mem_access``: reads of every memory during searches and sweeps end OKAY within 16
       fabric cycles.
   * - R11
     - The sizing rule could pick 7 lanes (three passes, about 3,130 cycles) or 9 lanes, which
       did not fit the four-column floorplan.
     - major
     - ``LANES`` is chosen among 8, 9 and 10, and the lane regions are drawn from ``LANES``.
     - The first synthesis's cell count and the choice of ``LANES`` in the run records.
   * - R12
     - The middle band was over-full: 99 um between the north row and the lanes, 75 um for the
       history unit, and the root gate inside a lane region.
     - minor
     - Lane regions of about 525 x 500 um, history logic below its stack, a 60 um channel
       between the middle lane columns for trunk, root gate and reset release.
     - The floorplan check in CI and the committed layout picture.
   * - R13
     - The SRAM input hold was understated (0.92 to 1.4 ns at real slews), and the offered
       falling-edge launch would move the SRAM controls' reset release off the lanes' edge.
     - minor
     - Hold delay on every SRAM input, budgeted at 1.0 to 1.4 ns at the slow corner; no
       falling-edge launch.
     - Sign-off hold at the slow and fast corners on every SRAM input.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - S1
     - A sample reset while ``core_clk`` is stopped, or a core reset while a stop holds the
       gate closed, is never seen by the gated bookkeeping, so a buffer stays granted or
       under search for good.
     - critical
     - The buffer grant and the filled flag are levels, so a sample reset leaves both sides
       consistent. The grant is withdrawn by the sample clock watchdog, or on the first gated
       edge after the stop, and the capture is taken again under the same number (S4). The core
       reset is held inside until the gate has been open for two cycles with it asserted, so the
       gated registers always see it.
     - ``reset_min`` and ``idle_reset``: resets while the other clock is stopped or the gate is
       closed.
   * - S2
     - An asynchronous core reset just before an edge can let an enable register capture 1
       while the address register captures partly cleared bits, so an SRAM writes a wrong
       word before the clocked copy acts.
     - major
     - Writers of SRAMs and of the block group are reset only by the clocked copy, and data
       from asynchronously reset registers passes two of their stages first, which is longer
       than the clocked copy's detection delay.
     - ``sram_reset``.
   * - S3
     - Nothing tells the block which receive slots are idle, so it could tune and capture
       during the terminal's own traffic.
     - major
     - Settled in the interface manual: ``iq_slot`` marks only idle slots, driven by the
       terminal's frame timing, and the tune request for a search is issued only after the
       previous capture is complete.
     - The receiver model of the bench pulses ``iq_slot`` only in idle slots; the rule is part
       of the integration notes.
   * - S4
     - A capture interrupted by a sample clock stop joins samples from two different bursts,
       and the block reports a normal search.
     - major
     - Fixed. The sample side sends a heartbeat and an echo of each grant. The scheduler
       withdraws an open grant after eight core cycles without a heartbeat change, and on the
       first gated edge after every stop handshake. The sample side aborts a capture whose
       grant falls, and the scheduler repeats the tune for the same search and grants the
       buffer again once the echo has risen and fallen, so a new grant never merges with the
       old one. A stop that removes two or more rising edges of ``smp_clk`` is always seen.
     - ``stop_restart``: 21 captures stopped at a random sample and in the first and last
       eight samples, for each order of core and sample clock stops and with two missing
       ``smp_clk`` edges; the receiver runs on through the stops, every report word is checked
       and every report must come from an uninterrupted capture. The run fails on the RTL
       before the fix.
   * - S5
     - An AHB write can take effect and still be answered ERROR when a core reset returns the
       bridge to idle before the acknowledge crosses, and a retry then searches twice.
     - critical
     - The core end of the bridge is in the block-reset group and answers every access that it
       has executed with OKAY; the fabric side answers a forwarded access from that result.
     - ``core_reset`` and ``ahb_errors``: core reset right after a forwarded queue push.
   * - S6
     - ``stop_req`` arriving with an AHB access while the gate is closed can deadlock the stop.
     - major
     - Wake events are ignored only once ``stop_ack`` is high. Until then a forwarded access
       opens the gate and is refused, and only then does the gate close.
     - ``stop_restart``: ``stop_req`` rising together with an access to the idle block.
   * - S7
     - A stop of ``smp_clk`` that removes a single rising edge (65.1 ns between edges, 8.33 core
       cycles) can pass a watchdog that withdraws only after eight quiet core cycles, since the
       synchronizer may shorten the seen spacing to seven. The capture then lacks one sample
       and its search is reported as whole.
     - major
     - Fixed in release 1.1 by an ECO of the scheduler: the watchdog withdraws after six quiet
       cycles. A running clock is seen at most six cycles apart and one lost edge at least
       seven (reset and clock-stop specification, section Watchdog limit).
     - ``stop_restart`` with one, two and three rising edges removed at random samples and in
       the first and last eight samples; it fails with release 1.0's limit (``make edge-loss-check``).

Release 2.0 plan review
-----------------------

The plan of the release 2.0 derivative (release 1.1 folded into the sources, the kept registers
removed, spare cells added, the flow's extraction corrected and the outline derived again) was
read once more against the requirements, the plan, the README and the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A gate after placement at -0.39 ns (5% of the period) would pass an estimate of -0.30 ns
       with no pending row, although CI fails on any unlisted negative slack. The only measured
       way to raise the estimate, the setup repair at placement of r13, pushed the scan
       insertion to 2.791 ns against 2.7 ns.
     - major
     - The gate stays at zero. The estimate is raised at its cause, the history carry logic
       behind long unbuffered wires, and ``place_setup_core_clk`` stays in ``signoff/pending``
       with its current figure until the estimate reaches zero. On the release 2.0 layout it
       reads +0.297 ns, and the row has left the list.
     - ``make slack-check`` in CI; the scan insertion of the clock check on the sign-off's
       parasitics (r21, r22).
   * - D2
     - Once the ECO patches are folded into ``rtl/`` and ``tb/``, the patch step of the ECO
       fails, which breaks ``make ci``, ``make signoff`` and ``make handoff``. Releases 1.0 and
       1.1 hold the bench before the patch, so their lock check fails under the new testbench
       lock.
     - major
     - The folding commit takes the ECO targets out of ``ci``, ``signoff`` and ``handoff``, and
       the single-edge test of release 1.0's limit becomes ``make edge-loss-check``. The
       table of releases gives each release's commit and rebuild, judged against the locked
       limits of its time (releases document).
     - ``make ci`` at the release commit (r22); the table of releases.
   * - D3
     - An outline scaled from the total area at 62% shrinks the lane fences by about 2.6% while
       the macros and channels keep their size. The fences are already 79 to 80% full against
       the floorplan check's 80%, and a spare cluster adds about 1.25%, so the fullest fence
       fails the check.
     - major
     - The fences are derived from the fullest lane, spares included, within the check's limit,
       and the outline from the fences, the north row and the channels. The resulting
       utilization is stated with the region that decides it.
     - The floorplan check in CI, which counts spare cells in the lane fill; the derivation in
       the plan, section Outline (r21, r22).
   * - D4
     - Nothing would show that the spares can serve a metal-only ECO. A spare flop with a tied
       clock is no tree sink, so using it later adds one, which a frozen ``clock_tree`` counts,
       and a dont_touch on spare flops stops the tree builder.
     - major
     - Spare flops are clocked from the start by a leaf of their domain's tree, the plan says
       how scan treats them, and they are protected only once the tree is built. Release 2.1
       is to be a metal-only ECO on these spares with ``base_layers``, ``placement`` and
       ``clock_tree`` frozen.
     - The floorplan check's spare count by region, kind, tie load and clock, seen failing on
       a layout without the clusters of lane 5 (``make check-tests``); the spare flops on tree
       leaves in the clock check (r22).
   * - D5
     - Files written from the release 1.1 database would fail the 2.0 sign-off: the drop
       analysis's feed points lie past the new core edge, and ``runs/signoff.csv`` holds
       123,630 cells against about 118,000, outside the record check's 2%.
     - major
     - Both are written again from the 2.0 database, the feed points by ``make signoff`` before
       the sign-off, and the figures by a run with ``--record``.
     - ``make signoff`` in a clean checkout of the release commit (r22).

Release 2.1 plan review
-----------------------

The plan of release 2.1 (STATUS.WITHDRAWN with its clearing strobe and REVISION, made in metal on
the spare cells of the release 2.0 layout) was read against the requirements, the plan and the
run records of the release 1.1 ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The router moves other nets to reach new pins. Held nets left 12 pins unreachable in
       release 1.1's ECO, which was cured then by moving cells, and a metal-only change may
       move none.
     - major
     - A gate takes only a spare whose pins that it uses lie under no Metal1 or Metal2 shape of
       another net. Every other net is held while the changed nets are routed, and only a held
       net that the router reports in the way is released. ``nets_rerouted`` is bounded by a
       trial of the stage.
     - The stage's pin test (35 spares refused) and the frozen goals, 51 nets rerouted and none
       released (r24).
   * - E2
     - A write-1-to-clear bit in the read-write CTRL is cleared by every read-modify-write of
       CTRL, such as one that only changes ENABLE.
     - major
     - The flag reads in STATUS bit 14, and CTRL bit 8 is a strobe that reads 0.
     - ``ahb_errors`` of the patched bench: a read-modify-write of CTRL.ENABLE after a discard
       keeps WITHDRAWN and a write of bit 8 clears it; the patched ``config_regs`` unit bench
       (r23).
   * - E3
     - Release 2.1 also answers ERROR at 0x1C while its core is stopped or in reset, so an ERROR
       does not show an older release.
     - minor
     - An OKAY read of 0x0000_0201 identifies release 2.1, and an ERROR counts only between OKAY
       reads of ID. The integration notes give the procedure.
     - ``ahb_errors`` of the patched bench reads REVISION running (OKAY) and with the core
       stopped (ERROR); the patched model's identification test (r23).
   * - E4
     - The configuration registers' leaf nets hold no spare flip-flop and are full, so the new
       flag cannot share their leaf.
     - minor
     - The flip-flop is a spare whose clock traces through the tree to the root gate's output,
       as the configuration registers' does, on a leaf of its own. Its arrival and its skew to
       those registers are reported at each corner.
     - The clock check on the ECO layout and on the sign-off's parasitics (r24).
   * - E5
     - Mutants 100 and 90 cannot be caught by a truthful latency bound or by a
       register-by-register equivalence: 100 adds one fabric cycle to a core answer, as a
       late-resolving synchronizer does in silicon, and 90 changes a register that no port
       shows.
     - minor
     - Both stay listed with their reasons in the verification chapter.
     - The mutant run of r23.

Release 3.0 plan review
-----------------------

The plan of release 3.0 (fine clock gating of the lanes and of the register banks outside them,
laid out again on the release 2.0 outline) was read against the requirements, the power budget
and the release 2.1 sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A gate that takes over a register's load enable, with its test pin on ``test_mode``,
       loads its bank on every ``scan_clk`` edge in the scan-clock phase of ``idle_reset``
       (``test_mode`` 1, ``scan_en`` 0), so the queue pointers count and the run fails on the
       netlists. With the test pin tied low, shift stops at the first closed gate.
     - major
     - Every lane and bank gate takes ``scan_en`` as test enable. The root gate keeps
       ``test_mode``.
     - ``idle_reset`` in the sign-off's bench and gate-level runs; the scan shift check through
       all 16 chains; ``make clock-gate-check`` on the routed netlist, seen failing on four bad
       netlists (r25).
   * - F2
     - The spare stage put every spare flip-flop of a domain on the net that most of its
       registers use, which after gating is one lane's gated clock, so 246 spares would tick
       only while that lane correlates.
     - major
     - Spare flip-flops take the core root gate's output or a root mux's output by rule. The
       floorplan check fails on a spare behind any other gate.
     - The floorplan check on the placed layout, and on a case with a spare flip-flop moved
       behind a lane gate, which fails (r25).
   * - F3
     - A gate inferred in the stop control, on the ungated ``core_root_clk``, becomes a second
       gate on the mux output. The floorplan stage places it on the root gate's spot and the
       tree stage skips it, so its registers arrive about 1 ns early.
     - major
     - Synthesis infers no gate: every gate stands in the RTL, none in ``u_clock_reset`` and
       ``u_stop_control``. The floorplan and tree stages find every gate by tracing from the root
       muxes and stop on one that is neither the root gate nor a lane or bank gate behind it.
     - The floorplan and tree stages of r25 (root 1, lane 8, bank 25); ``clock-gate-check``.
   * - F4
     - A proof at a lane's free ports finds a difference at once: a pass that starts without
       ``smp_first`` after ``fill`` reached 32, which the capture reader never sends.
     - major
     - The lane's proofs and its side-by-side bench take the reader's protocol as an
       assumption, and the lane asserts that protocol in every simulation of the RTL, the
       sign-off's bench included.
     - ``make lane-check`` (side-by-side bench and its bad cases); the protocol assertions in
       the bench runs of r25.
   * - F5
     - Once the bench of release 2.1 is locked, releases 2.0 and 2.1 fail the lock check when
       they are rebuilt from their commits.
     - minor
     - The table of releases says that each release is judged against the lock of its time.
     - Releases document, table of releases.

Release 4.0 plan review
-----------------------

The plan of release 4.0 puts the release 3.0 design on a 160 MHz core clock. It sets a timing
budget first, reads the 512-word SRAMs in two cycles with each capture buffer interleaved over
its two macros, adds pipeline stages by hand, and derives the watchdog limit and the outline
(at 62%) again. It was reviewed once, independently of its writing, against the requirements,
the plan, the released project and the kit's SRAM Liberty.

These cases held: the 6.25 ns period with its search time of 13.75 us and capture latency limit
of 76.30 ns, that no 512-word macro reads in one cycle, a capture latency of about 56 ns with
the extra read cycle, power scaled by the clock (about 96 mW against the goal of 139.9 mW), a die
of about 6.25 mm2 for 6% more cell area, the root gate, bank gates and reset recovery scaled to
6.25 ns, the second pass's table loads with two-cycle ``hyp_mem`` reads inside the shortest
pass, a peak merge that only writes during a search, the other counts of core cycles against
other clocks, and the crossing bounds. The cases below did not.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The bench's synchronizers never resolve late, so at 6.25 ns a single lost ``smp_clk``
       edge reaches the watchdog 10 or 11 core cycles after the previous change, and
       ``stop_restart`` passes with every limit up to 9. An edge-loss check on a copy with the
       limit one higher than the design's would then keep no capture for any valid limit, and
       the edge-loss script still ran at 7.8125 ns. A limit of 8 misses single lost edges below
       153.6 MHz, which a fallback period of 6.6 ns (ratio 4.93) would reach.
     - major
     - The limit is 7, valid for ratios of sample to core period from 4.5 to 6.0 (138.2 to
       184.3 MHz). Release 4.0 is not for 128 MHz. A unit bench with a synchronizer that
       resolves late shows limit 6 withdrawing a running clock at 160 MHz and limit 8 missing a
       lost edge below 153.6 MHz. The edge-loss check runs at the period of ``design.json``
       with a limit of 10.
     - ``make watchdog-margins``; the model's margin tests (``make model``);
       ``make edge-loss-check``.
   * - G2
     - A pass of odd length ends on the parity on which the next pass begins. Beam 13 of the
       bench's beam table (window start 300, length 150, 181 samples) reads sample 480 and then
       sample 300, both from the even macro, in consecutive cycles. The last sample is then
       taken while the macro's output changes, and the wrapper's assertion fails the locked
       bench.
     - major
     - The reader leaves one idle cycle between such passes, and the lanes accept a gap between
       passes. The search sequence, the model and the cycle budget take the extra cycle.
     - The wrapper's assertion in the locked bench (``make bench-sim``, ``make bench``);
       ``make capture-match``.
   * - G3
     - Two-cycle reads of ``hist_mem2`` would double the rank scan's 63 consecutive reads and
       give 2,161 + 63 = 2,224 search cycles, over the locked limit of 2,200.
     - major
     - The 256-word macros keep one-cycle reads with their read registers at the pins. Where
       the runs show such a read short, the macro's clock pin is taken one level earlier in the
       tree.
     - The bench's search cycles; the sign-off's setup slack; the clock check's skew.
   * - G4
     - The even and odd reader alternates its port-B enables between 0001 and 0010, where
       release 3.0's reader enables 0001 for addresses 0 to 511, and the bridge's answers move
       by one cycle for reads only. No single latency offset makes the reader or the capture
       front end equal to release 3.0's.
     - minor
     - The reader and the capture front end are compared together with their memories, at the
       sample stream to the lanes and at the answers to software. The other units are compared
       with one offset for each kind of stream.
     - ``make capture-match`` and the other side-by-side unit benches.
   * - G5
     - Figures of the plan were wrong. The Liberty's read times reach 6.86, 6.73, 5.46 and
       5.44 ns, 39 search cycles are spare at 6.25 ns (2,161 cycles), and 2,234,874 um2 is the
       sign-off's cell area, not the placed one.
     - minor
     - Corrected in the plan.
     - The plan's timing budget table.

Release 4.1 plan review
-----------------------

The plan of release 4.1 makes the release 4.0 layout correct for core clocks from 128 to
160 MHz, as a metal-only change on its spare cells: a field of ``CTRL`` that sets the watchdog's
limit, a wake hold of 31 cycles, a shorter memory keep for software and a new ``REVISION``.
The cases below did not hold in its first form. H4 was found when the counts were derived at the
three clocks. The targets named were those of release 4.1's commit (12578b4). Release 5.0 runs
the same checks on the sources as ``make bench-sim-7.8125``, ``bench-sim-6.25``,
``gatesim-7.8125``, ``gatesim-6.25`` and ``model``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - A field that holds the limit itself, with a reset value of 6, is set to 0 by the first
       ``CTRL`` write of every existing driver and of the locked bench, which write 0x0000_0031
       to set ``ENABLE``. A limit of 0 holds the watchdog's lost signal high, so every grant is
       withdrawn in its first cycle and no search completes at either clock. The locked bench's
       read of 0x0000_0030 after the block reset would fail too.
     - major
     - The field holds the limit minus six and resets to 0, so the old start sequence keeps the
       limit of six, the value for 128 MHz. The scheduler withdraws when the quiet count reaches
       or passes the limit, so that a lowered limit does not leave the watchdog blind while the
       count wraps.
     - ``make eco-bench-sim`` and ``make eco-gatesim``: ``CTRL`` after the block reset, the
       field's read-back, a read-modify-write that keeps it, and the old start sequence
       completing searches at 7.8125 and 6.25 ns; ``make eco-model``.
   * - H2
     - A unit bench that must fail with the field one off each way can never pass, because a
       limit of eight also holds at 160 and 184.3 MHz. At 7.8125 ns the top-level bench, whose
       synchronizers resolve on time, lets a lost edge through only at a limit of eight or more.
     - minor
     - The expected failures are those that the bounds predict: limit seven at 128 MHz, six at
       160 and 184.3 MHz, and eight at 6.6 to 7.23 ns. The top-level case sets a limit of ten
       through the field (value 4).
     - ``make watchdog-margins``; ``make edge-loss-check`` at 7.8125 and 6.25 ns.
   * - H3
     - The layout meets 6.25 ns with +0.091 ns of setup slack (r26), about 162 MHz, so
       184.3 MHz is not a clock of this layout.
     - minor
     - The supported range is 128 to 160 MHz, timed at both ends. 184.3 MHz stays the bound to
       which the counts against other clocks are derived.
     - The sign-off of the ECO layout at 6.25 ns (r27: setup +0.091 ns); ``make timing-range``
       at 7.8125 ns (r27: setup +1.653 ns, hold +0.096 ns as at 6.25 ns).
   * - H4
     - With the root gate kept open between two accesses, the bridge's own request synchronizer
       sees a changing input and can resolve late. The hold then saves three core cycles and not
       five, and the worst table read at 128 MHz, with every synchronizer late, is answered
       21 core and 3 fabric cycles after its address phase, 224.06 ns against the 220 ns that the
       timeout leaves.
     - major
     - The search control and the peak merge keep their memory from a waiting software access
       for at most four cycles instead of six, which gives 19 core and 3 fabric cycles,
       208.44 ns. The history units keep six, since their reads answer two cycles sooner.
     - ``make answer-time-check``: the worst table read at 7.8125, 7.5, 7.0, 6.6, 6.25 and
       5.4259 ns, answered OKAY, and the bad inputs that must fail.

Release 5.0 plan review
-----------------------

The plan of release 5.0 writes release 4.1's function into the sources and lays the block out
again on release 4.1's outline and pins, signed off at 6.25 ns and timed at 7.8125 ns. The cases
below did not hold in its first form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - I1
     - A first plan laid the block out in a square slot of 2,470 x 2,470 um. That breaks the
       requirements' outline, a rectangle of about 1.6:1 with the long side south at 62%
       utilization, and the goal on ``die_area_um2`` holds only the area, so the derivation
       could write a 3,124 x 1,952 um die under it and pass every check.
     - major
     - Release 4.1's outline and pins are kept. ``make outline`` measures the layout and
       reports the die that it would derive beside the kept one, without writing it, and a
       check holds the die and every pin to release 4.1's.
     - ``make pin-check`` (in ``make ci`` and ``make signoff``, failing on a moved pin in
       ``make check-tests``); ``make outline``, plan section Outline.
   * - I2
     - Release 4.1 counts the wake hold's low bits on the ungated root clock and its fifth bit
       behind the root gate. A plain 5-bit count loads 31 where release 4.1 loads 15 after a
       blocked wake edge and has no stale bit, so a register-for-register proof either fails on
       the hold or passes on two designs that differ.
     - major
     - The hold counts its five bits on the root clock, the reset and clock-stop specification
       says so with the hold's margins, the units are proved equal to release 4.1 with the hold
       cut to one free input on both sides, and the stop control's bench shows the hold's cases.
     - ``make release-equiv`` and ``release-equiv-tests``; ``make answer-time-check`` (a wake
       on a blocked edge, a stop while the hold runs, failing on the stop controls of releases
       4.0 and 4.1).
   * - I3
     - An RTL fix of the history carry preload, a register copy for each filter fence, adds
       registers and breaks the register-for-register proof.
     - minor
     - The preload is not changed in the RTL. Its -3.461 ns at placement came from placement,
       where legalization moved the history control up to 270 um after the electrical repair
       had sized its nets. The placement stage now legalizes before that repair and keeps slew
       and load margins in it. Synthesis with tighter slew, load and fanout rules and without
       the weakest cells read -3.642 ns in the old order, so synthesis was not the place.
     - ``make slack-check`` with an empty ``flow/slack_pending``; plan section Placement.
   * - I4
     - Agreement "on every endpoint" had no tolerance, and the output-port differences come
       from each timer's choice of reference register, which lies in the sign-off command.
     - minor
     - Registers agree within 1 ps. Port budgets take the sign-off's reference register as
       the sign-off's constraints read it, and a port on another reference is listed by name.
     - ``make timing-range`` (run r28 on release 4.1's layout, the release 5.0 sign-off).
   * - I5
     - The square's wire estimates named paths that it barely changes, and left out the table
       answers into ``config_regs`` (+0.241 ns in r27) and the lanes' results across taller
       fences.
     - minor
     - With the outline kept, those paths keep release 4.1's length. The closure record names
       the worst paths by class.
     - Run r29.

Release 5.1 review
------------------

Release 5.1 mends the AHB port around domain resets. The cases below are faults of release 5.0
(commit f5851ea), each with an input within the interface manual's rules, and one fault of the
mend's first form. Each test named fails on release 5.0 (``make ahb-reset-release``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The AHB slave leaves its synchronized reset two ``fab_clk`` edges after ``fab_rst_n``
       rises, so an address phase on the second edge found the slave still in reset while
       ``ahb_hreadyout`` read high. The access completed with OKAY, no wait state and no
       effect, with ``fab_clk`` running or restarted.
     - major
     - An address phase on the last edge in reset is kept in an address phase register and
       served in the next cycle, with ``ahb_hreadyout`` held low meanwhile, its wait count
       started at 1.
     - ``tb_ahb_reset``, first access after the fabric reset; ``ahb-reset-release``.
   * - J2
     - A held access was forwarded before the timeout was tested, so one whose domain left
       its reset at count 13 entered the wait state at count 14, past the timeout's equality
       compare. It then waited for the answer, and a sample read whose ``smp_clk`` stopped
       stayed open until the count wrapped, about 30 cycles.
     - major
     - The timeout compares with at least 13. A held core access is forwarded only up to
       count 4 and a held sample access up to count 1, where the far end's answer still
       comes in time (reset and clock-stop specification, section Release 5.1).
     - ``tb_ahb_reset``, core and sample reset sweeps and fabric reset inside a domain reset;
       ``answer-time-check`` (rows of accesses still answered OKAY).
   * - J3
     - A core write held while the core was in reset was forwarded in its 10th or 12th cycle and timed
       out in ERROR while the core end executed it. A REQUEST push in that place was queued
       although answered ERROR, so software that repeats it gets two searches.
     - major
     - The forward limit of J2, derived so that the core end answers before the timeout at
       every clock from 128 to 184.3 MHz. A timeout then ends only an access that a stop holds,
       which the core end refuses.
     - ``tb_ahb_reset``, core reset sweep with writes and pushes checked for their effect.
   * - J4
     - A sample reset cleared the sample end's answer while the fabric side took it through
       unsynchronized paths, and a fabric reset cleared the bridge tags while the far ends took
       them, against the reasons of the crossing entries. The next access after a fabric reset
       could take the answer of the access that the reset cut.
     - major
     - The bridges' request, tag and acknowledge registers belong to the block reset, through
       their own ``reset_sync`` on ``fab_clk`` and ``smp_clk``. The sample end's answer fields
       have no reset and load from a register without reset.
     - ``tb_capture_answer``; the sign-off's crossings check with the new entry.
   * - J5
     - The first form of the J4 fix still cleared ``smp_ack`` in a sample reset. A reset
       between the accept and the acknowledge of a request that had toggled ``smp_req`` to 0
       made the fields, loaded during the reset, look like an answer, with the read data of
       the previous access or a refusal computed from the reset synchronizers.
     - major
     - The acknowledge belongs to the block reset, the request synchronizer runs through the
       sample reset, and the sample reset drops an answer in preparation and takes its request
       again two sample cycles after the release.
     - ``tb_capture_answer`` and ``tb_ahb_reset``, sample reset cases, which failed on the
       first form.

Release 5.2 review
------------------

Release 5.2 mends one fault of release 5.1 (commit fbcf3e5), with an input within the interface
manual's rules. The test named fails on release 5.1 (``make block-reset-release``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - In a block reset whose ports rise in steps, the fabric side saw the sample domain out of
       its own reset while the block reset still held the request and tag of the sample bridge.
       It forwarded a sample read that never changed the request, and took the sample end's
       answer fields as the answer whenever their tag matched the held tag of 0. After four
       sample reads since the previous block reset, a read of the sample status ended OKAY with
       0x534D_5000, the answer of the fourth read. A core access in that window was held only by
       the core's own reset status.
     - major
     - The sample domain reports itself in reset until its end of the bridge is released (a
       register on ``smp_clk`` behind both resets), and the AHB slave forwards no access while
       its own bridge ends are held. The crossing reasons say so.
     - ``tb_block_reset`` at 128 and 160 MHz with 8 and 10 lanes: every order of the port rises,
       one to four sample reads before, reads from the first fabric cycle after ``fab_rst_n``
       rises; ``block-reset-release``.
