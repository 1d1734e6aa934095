Ortler-NBM interface
====================

Ortler-NBM is seen by the chip through four clock inputs, three reset inputs, the I/Q sample
input, the report bus, an AHB-Lite slave port, the tune and stop handshakes and the scan
ports. This manual gives every port, every register and every rule that a user of the block,
or a testbench, needs. Figures are at ``LANES`` = 8 unless stated.

Ports
-----

South edge, west to east: sample group, report group, AHB group. West edge, south to north:
resets, ``core_clk`` and ``scan_clk``, stop handshake, tune request, the rest of the scan ports.

=================  =====  =========  ==========================================================
Port               Width  Direction  Function
=================  =====  =========  ==========================================================
``core_clk``       1      in         core clock, 160 MHz
``smp_clk``        1      in         sample clock, 30.72 MHz, comes with ``iq_*``
``fab_clk``        1      in         fabric clock, 50 MHz
``scan_clk``       1      in         scan shift clock, 25 MHz
``core_rst_n``     1      in         core reset, active low, asynchronous
``smp_rst_n``      1      in         sample reset, active low, asynchronous
``fab_rst_n``      1      in         fabric reset, active low, asynchronous
``iq_i``           12     in         in-phase sample, two's complement
``iq_q``           12     in         quadrature sample, two's complement
``iq_valid``       1      in         ``iq_i`` and ``iq_q`` hold a sample in this cycle
``iq_slot``        1      in         first cycle of an idle receive slot
``rpt_data``       64     out        report word
``rpt_valid``      1      out        ``rpt_data`` holds a report
``rpt_ready``      1      in         the neighbor takes the report in this cycle
``ahb_hsel``       1      in         AHB-Lite select
``ahb_haddr``      32     in         address
``ahb_htrans``     2      in         transfer type
``ahb_hwrite``     1      in         write
``ahb_hsize``      3      in         transfer size
``ahb_hburst``     3      in         burst type, not used
``ahb_hprot``      4      in         protection, not used
``ahb_hmastlock``  1      in         locked transfer, not used
``ahb_hwdata``     32     in         write data
``ahb_hready``     1      in         the bus is ready, previous transfer ends
``ahb_hreadyout``  1      out        this slave ends its transfer
``ahb_hresp``      1      out        ERROR response
``ahb_hrdata``     32     out        read data
``stop_req``       1      in         the clock unit asks to stop ``core_clk``, asynchronous
``stop_ack``       1      out        ``core_clk`` may be stopped
``tune_req``       1      out        tune request
``tune_beam``      6      out        beam to tune to
``tune_freq``      24     out        frequency word of that beam
``tune_ack``       1      in         the receiver is tuned, asynchronous
``test_mode``      1      in         scan test, 0 in normal operation
``scan_en``        1      in         scan shift enable
``scan_in``        16     in         scan chain inputs
``scan_out``       16     out        scan chain outputs
=================  =====  =========  ==========================================================

``core_clk`` runs at 128 MHz in the chip's base configuration and at 160 MHz in its fast one,
and the block closes timing at 160 MHz at the slow corner. Software sets ``CTRL.WATCHDOG`` for
the core clock (section Watchdog). The block is for 128 to 160 MHz. With every synchronizer on
its way resolving late, every access of a running core is answered OKAY before the bridge's
timeout, the slowest (a read of a table) 208.44 ns after its address phase at 128 MHz (reset and
clock-stop specification, section Counts against other clocks).

Port timing
~~~~~~~~~~~

=================================  ============  =================================================================
Ports                              Clock         Budget
=================================  ============  =================================================================
``iq_*``                           ``smp_clk``   input delay 1.0 ns min, 14.6 ns max, from ``smp_clk`` at the pin
``rpt_data``, ``rpt_valid``        ``core_clk``  output delay 3.5 ns, from the mean clock arrival
``rpt_ready``                      ``core_clk``  input delay 3.5 ns, from the mean clock arrival
``ahb_*`` inputs                   ``fab_clk``   input delay 10 ns, from the mean clock arrival
``ahb_*`` outputs                  ``fab_clk``   output delay 9 ns, from the mean clock arrival
``tune_*`` outputs, ``stop_ack``   ``core_clk``  driven from core registers, read asynchronously by the receiver
``tune_ack``, ``stop_req``         none          asynchronous, synchronized inside
resets                             none          asynchronous assertion, synchronized release
``scan_in``, ``scan_out``          ``scan_clk``  input delay 10 ns, output delay 10 ns, shift mode only
=================================  ============  =================================================================

Normal operation
----------------

Software writes the unique words and beam settings into the beam table, the Doppler hypotheses
into the hypothesis table, sets ``CTRL.ENABLE`` and writes one search request a beam into
``REQUEST``. For each request the block

1. takes the request from the queue when a capture buffer is free, gives it the next search
   number and raises ``tune_req`` with ``tune_beam`` and ``tune_freq``,
2. waits for ``tune_ack``, lowers ``tune_req`` and grants the buffer to the capture front end,
3. captures 1,024 samples from the next idle slot that ``iq_slot`` marks,
4. correlates the capture against the beam's unique word for every hypothesis over the timing
   window, keeps the best metric and timing for each hypothesis in the peak table,
5. updates the beam's filtered history, ranks the beam among the 64 beams,
6. queues one report and frees the buffer.

Two buffers let one capture run while the previous capture is searched. Reports leave in
search-number order.

Sample input
------------

``iq_slot`` is high for one ``smp_clk`` cycle at the start of a receive slot that the terminal
leaves idle. The terminal's frame timing drives it only for idle slots, so a slot that carries
the terminal's own traffic is never captured. A capture starts with the first cycle at or after
``iq_slot`` in which ``iq_valid`` is high, in a buffer that the core has granted, and takes the
next 1,024 cycles with ``iq_valid`` high. Sample n (0 to 1,023) of the capture is stored as
``{sign-extended iq_i, sign-extended iq_q}`` (I in bits 31:16). A slot strobe during a capture
is ignored. A capture that a sample reset, a stop of ``smp_clk`` or a stop of the core may
have split is discarded. The block then tunes the receiver again for the same search and
captures it from sample 0 in a later idle slot, under the same search number (reset and
clock-stop specification, Interrupted captures).

Tune handshake
--------------

Four-phase. ``tune_req`` rises with ``tune_beam`` and ``tune_freq`` stable, and they stay
stable while ``tune_req`` is high. The receiver raises ``tune_ack`` once tuned, the block lowers
``tune_req`` (at least two core cycles after the synchronized ``tune_ack``), and the receiver
lowers ``tune_ack``. The buffer is granted in the cycle in which ``tune_req`` falls, before
``tune_ack`` falls. The next ``tune_req`` rises only after ``tune_ack`` has been seen low. The
tune request for a new search is issued only after the previous capture has completed, so the
receiver is never retuned to another beam during a capture.

A search whose capture was discarded is tuned again, ahead of every other search, with the
same ``tune_beam`` and ``tune_freq``. The receiver then sees two or more tunes of one beam in
a row and must start that beam's burst again at its next idle slot. A repeated tune takes no
request from the queue and no new search number, and the search still gives one report.

Report bus
----------

One report a search, one 64-bit beat. ``rpt_valid`` rises with ``rpt_data`` and both hold until
the cycle in which ``rpt_ready`` is high. The block never lowers ``rpt_valid`` before the report
is taken. A new report can follow in the next cycle.

==========  ======  ============================================================
Bits        Field   Meaning
==========  ======  ============================================================
63:48       SEARCH  search number, 16 bits, counts from 0 after the block reset
47:42       BEAM    beam 0 to 63
41:38       HYP     best hypothesis 0 to 15
37:28       TIME    timing of the best peak, the index of the correlation's first sample
27:22       RANK    rank of the beam by filtered power, 0 is the strongest
21:0        METRIC  bits 31:10 of the best metric
==========  ======  ============================================================

Stop handshake
--------------

``stop_req`` rises asynchronously. The block then offers no new report, waits until a report
already on ``rpt_*`` has been taken and the AHB bridge holds no access, closes its core root
gate and raises ``stop_ack``. The clock unit may stop ``core_clk`` while ``stop_ack`` is high.
It keeps ``stop_req`` high until ``stop_ack`` has risen. A ``stop_req`` that falls earlier is
seen late through its synchronizer and can still be answered by a short ``stop_ack`` pulse.
An AHB access that reaches the core while ``stop_req`` is high and ``stop_ack`` is still low is
completed or refused before ``stop_ack`` rises. Once ``stop_ack`` is high, no other event opens
the gate. After ``core_clk`` runs again and ``stop_req`` falls, the block opens the gate, lowers
``stop_ack`` and continues the search where it stopped. ``rpt_valid`` is low whenever
``stop_ack`` is high.

AHB-Lite
--------

The block decodes ``ahb_haddr[19:0]``. Only single 32-bit transfers (``ahb_hsize`` = 2, word
aligned) are served; a burst is served as a row of single transfers. Any other size, an
unaligned address or an unmapped address ends in ERROR. ``ahb_hprot``, ``ahb_hburst`` and
``ahb_hmastlock`` are ignored. Every transfer has at least one wait state. A register read of the
idle, running block takes 4 to 6 data cycles at 160 MHz and 5 to 6 at 128 MHz, and a register
write 5 to 7 at 160 MHz and 6 to 7 at 128 MHz, while no synchronizer on the way resolves late.
Late synchronizers can add one data cycle at 160 MHz and two at 128 MHz (reset and clock-stop
specification, section Counts against other clocks).

Each access completes with OKAY and takes effect exactly once, or ends in ERROR within 16
``fab_clk`` cycles of its address phase and takes no effect. An ERROR takes the usual two
cycles (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).

ERROR is answered, with no effect, when

* the target domain is stopped (``stop_ack`` high, for the core window) or in reset, as the
  fabric side sees it through synchronized status levels,
* another access to the same domain is still unacknowledged,
* the target domain has not acknowledged in time, so that the ERROR response ends in the
  16th cycle after the address phase (in practice a read of the sample window while
  ``smp_clk`` is stopped, because a running core answers in time, apart from the case of
  section Ports),
* the access had to wait, for the previous access's handshake or after a fabric reset for its
  domain, longer than leaves time for an answer: a core access waits up to its fifth data cycle,
  a sample access up to its second. Such an access is not forwarded and its ERROR response ends
  in the 16th cycle,
* a write to a read-only register, a push to a full request queue, or any access to a capture
  buffer while ``CTRL.ENABLE`` is 1 or the buffer is granted for capture.

A write that the core side has executed is always answered OKAY: the core end of the bridge is
in the block-reset group, so a core reset neither cuts an access short nor changes its answer.
An access that reaches the core side after ``stop_ack`` has risen is refused there and is never
executed, also not after the restart. The outcome of an access in flight during a fabric reset
is not defined, since the bus itself is reset.

Address map
~~~~~~~~~~~

==================  =======  =========================================================
Offset              Domain   Contents
==================  =======  =========================================================
0x00000 - 0x0003C   core     registers
0x10000 - 0x103FC   core     beam table ``uw_mem``, 256 words of 32 bits
0x20000 - 0x20FFC   core     hypothesis table ``hyp_mem``, 512 words of 64 bits
0x30000 - 0x31FFC   core     peak table ``peak_mem0`` and ``peak_mem1``
0x40000 - 0x417FC   core     history ``hist_mem0`` to ``hist_mem2``
0x50000 - 0x50FFC   sample   capture buffer 0, read only
0x52000 - 0x52FFC   sample   capture buffer 1, read only
0x58000 - 0x58004   sample   sample-domain status, read only
==================  =======  =========================================================

A 64-bit memory word w occupies two AHB words: bits 31:0 at the lower address, bits 63:32
at the next. The hypothesis table word w is at 0x20000 + 8w. Peak table entry (beam b,
hypothesis h) is at 0x30000 + 8(16b + h); it is word 8b + h/2 of ``peak_mem0`` (even h) or
``peak_mem1`` (odd h). History memory m (0 timing, 1 frequency, 2 power), word 4b + k, is at
0x40000 + 0x800m + 8(4b + k). Capture buffer k (0, 1) sample n is at 0x50000 + 0x2000k + 4n.
A software write of one half changes only that half of the memory word. How a capture buffer is
spread over its memories is internal. Release 4.0 keeps even and odd samples in separate macros,
and the software addresses are those of the earlier releases.

Registers
~~~~~~~~~

=======  =============  ======  ===========  ===================================================
Offset   Name           Access  Reset        Fields
=======  =============  ======  ===========  ===================================================
0x00     CTRL           RW      0x0000_0030  0 ENABLE, 6:4 FILTER_SHIFT (0 to 7),
                                             8 CLEAR_WITHDRAWN (release 2.1),
                                             11:9 WATCHDOG (release 4.1)
0x04     STATUS         RO      0x0000_0000  3:0 QUEUE_COUNT, 4 SEARCHING, 6:5 BUFFER0, 8:7 BUFFER1,
                                             9 SWEEPING, 10 TUNING, 13:11 REPORT_COUNT,
                                             14 WITHDRAWN (release 2.1)
0x08     REQUEST        WO      none         5:0 BEAM; pushes one request, ERROR when 8 are queued
0x0C     NEXT_SEARCH    RO      0x0000_0000  15:0 number that the next request popped gets
0x10     DROPPED        RO      0x0000_0000  15:0 count of dropped searches, 31:16 number of the last one
0x14     REPORTED       RO      0x0000_0000  31:0 count of reports pushed into the report queue
0x18     ID             RO      0x4E42_4D00  7:0 LANES
0x1C     REVISION       RO      0x0000_0401  15:8 major release, 7:0 minor release (release 2.1)
=======  =============  ======  ===========  ===================================================

Bits outside the fields read 0, apart from the constant in ID bits 31:8, and are ignored on a
write. A read of ``REQUEST`` answers OKAY with 0.

Fields and registers marked with a release were added in it. Releases up to 2.0 read CTRL bit 8
and STATUS bit 14 as 0, ignore CTRL bit 8 on a write, and answer offset 0x1C with ERROR like an
unmapped offset. Releases up to 4.0 read CTRL bits 11:9 as 0 and ignore them on a write.

BUFFERn codes: 0 free, 1 granted for capture, 2 full, 3 under search. A buffer whose capture
is discarded reads 1 until its capture completes. TUNING is 1 from the pop of a request, or the
start of a repeated tune, until ``tune_ack`` is seen low at the end of the handshake.
REPORT_COUNT is the number of reports queued, the one on ``rpt_*`` included (0 to 4). Writes to
read-only registers end in ERROR with no effect. Every register is in the block-reset group:
only the block reset sets it to its reset value. Clearing ``CTRL.ENABLE`` stops the scheduler from
popping new requests. A search already popped runs to its report.

The sample-domain status at 0x58000 holds 1:0 the granted buffers as the sample side sees
them, 3:2 the filled flags, 4 CAPTURING, 25:16 the sample count of the capture in progress.
In a withdrawal CAPTURING and the sample count fall one ``smp_clk`` cycle after the granted
bit. 0x58004 reads 0x534D_5000.

Withdrawn captures
~~~~~~~~~~~~~~~~~~

``STATUS.WITHDRAWN`` is set in the core cycle in which the block discards a capture and tunes
its search again. Every cause of a discard sets it: a sample reset, a stop of ``smp_clk``
(down to a single lost edge) and a stop of the core, as listed in the reset and clock-stop
specification, section Interrupted captures. A stop or sample reset while no buffer is granted
discards nothing and leaves it. A search that a core reset drops is counted in ``DROPPED`` and
does not set it either.

A write to ``CTRL`` with bit 8 (``CLEAR_WITHDRAWN``) at 1 clears ``WITHDRAWN``, and a write with
bit 8 at 0 leaves it. Bit 8 always reads 0, so a read-modify-write of ``CTRL`` never clears it.
When a discard falls in the same core cycle as a clearing write, ``WITHDRAWN`` stays set, so
that no discard goes unseen. Apart from that only the block reset clears it.

Software that finds ``WITHDRAWN`` set again after each clear sees captures discarded one after
the other, which points at a fault of the receiver or of its clock. Before release 2.1 this
showed only as ``TUNING`` high more often than the searches explain.

Watchdog
~~~~~~~~

The sample clock's watchdog withdraws a capture grant when the core has seen no change of the
sample clock for six core cycles plus ``WATCHDOG``. The right value depends on the core clock,
with ``smp_clk`` at 30.72 MHz:

=====  =====  ==================  ========================================================
Value  Limit  ``core_clk``        Use
=====  =====  ==================  ========================================================
0      6      122.9 to 153.6 MHz  128 MHz, the reset value
1      7      138.2 to 184.3 MHz  160 MHz
2      8      153.6 to 215.0 MHz  misses single lost edges below 153.6 MHz
3      9      169.0 to 245.8 MHz  misses single lost edges below 169.0 MHz
4      10     184.3 to 276.5 MHz  misses single lost edges below 184.3 MHz
5      11     199.7 to 307.2 MHz  misses single lost edges below 199.7 MHz
6      12     215.0 to 337.9 MHz  misses single lost edges below 215.0 MHz
7      13     230.4 to 368.6 MHz  misses single lost edges below 230.4 MHz
=====  =====  ==================  ========================================================

Within its range a value withdraws every stop of ``smp_clk`` down to a single lost edge and never
a running clock (reset and clock-stop specification, section Watchdog limit). Below its range a
value lets a single lost edge pass, and the capture then joins samples from two times. Above its
range a value can withdraw a running clock, which repeats the capture and costs time but no
report. The value 0 at 160 MHz does so only when a synchronizer resolves late. Between 138.2
and 153.6 MHz 0 and 1 both hold. Of the values 2 to 7 only 2 holds at a clock of the block's
range, at 160 MHz, where 1 leaves more margin for a lost edge.

The reset value is 0 because every driver since release 2.0 writes 0x0000_0031 to ``CTRL`` to
set ``ENABLE``, which keeps ``WATCHDOG`` at 0, the value for 128 MHz. Software for 160 MHz writes
0x0000_0231 instead. A read-modify-write of ``CTRL`` keeps the field, and ``CLEAR_WITHDRAWN``
still reads 0, so such a write does not clear ``WITHDRAWN``.

Every accepted write of ``CTRL`` loads the field, also while a capture grant is open. The new
limit holds from the next core cycle. A write that lowers the limit to or below the quiet count of
an open grant withdraws that grant at once, and its capture is repeated under the same search
number. A write that raises it lets the count go on to the new limit. The field is best written
before ``ENABLE`` is set. Where the core clock changes while the block is enabled, the field is
lowered before the clock is slowed and raised after it is made faster, so that in between the
watchdog can only repeat a capture and never miss a lost edge.

Release
~~~~~~~

``REVISION`` holds the release of the block: 0x0000_0201 for releases 2.1 to 4.0 and
0x0000_0401 for release 4.1. It is a core register,
so it answers ERROR while the core is stopped or in reset, or when the bridge times out, as
``ID`` does. The integration notes give the reads that tell release 2.1 from an earlier one.

Beam table
~~~~~~~~~~

Beam b occupies words 4b to 4b + 3 of ``uw_mem``.

====  =====  ======================================================================
Word  Bits   Field
====  =====  ======================================================================
0     31:0   unique-word taps 0 to 15, two bits a tap (bit 2k sign of I, 2k+1 sign of Q)
1     31:0   unique-word taps 16 to 31
2     9:0    WINDOW_START, first timing of the window; above 992 reads as 992
2     25:16  WINDOW_LENGTH, number of timings, 1 to 993; 0 reads as 1
3     23:0   TUNE_FREQ, sent on ``tune_freq``
3     28:24  HYP_COUNT, number of hypotheses, 1 to 16; 0 reads as 1, above 16 as 16
====  =====  ======================================================================

The window is clipped so that its last correlation ends at sample 1,023:
the effective length is min(WINDOW_LENGTH, 993 - WINDOW_START).

Hypothesis table
~~~~~~~~~~~~~~~~

Beam b occupies words 8b to 8b + 7 of ``hyp_mem``. Word 8b + w holds the NCO phase increment
of hypothesis 2w in bits 31:0 and of hypothesis 2w + 1 in bits 63:32.

Peak table
~~~~~~~~~~

Each entry holds 31:0 the best metric of that hypothesis in the beam's last search, 41:32 its
timing, 63:48 the search number. Bits 47:42 are written as 0. Entries of hypotheses at or
above HYP_COUNT keep their old contents.

History
~~~~~~~

For each memory m and beam b, word 4b + 0 holds the filter state, word 4b + 1 the last
measurement (31:0), the search number (47:32) and the number of updates (63:48, held at
65,535). Words 4b + 2 and 4b + 3 are not used by the block and keep what software writes.

Arithmetic
----------

This is the function that the reference model computes and the testbench checks, bit for bit.
All shifts of signed values are arithmetic (floor).

NCO and rotator
~~~~~~~~~~~~~~~

For hypothesis h with phase increment ``inc``, sample k of the pass (k = 0 for the first
sample read, which is sample WINDOW_START of the capture) has the phase
``p = (k * inc) mod 2**32``. The angle index is ``a = p >> 24`` (0 to 255), and

* ``C(a) = floor(2047 * cos(2 pi a / 256) + 0.5)``
* ``S(a) = floor(2047 * sin(2 pi a / 256) + 0.5)``

The rotated sample of capture sample x = xI + j xQ is

* ``yI = (xI * C + xQ * S + 1024) >> 11``
* ``yQ = (xQ * C - xI * S + 1024) >> 11``

Correlator and metric
~~~~~~~~~~~~~~~~~~~~~

Tap k has ``ak = +1`` if bit 2k of the taps is 0, else -1, and ``bk`` likewise from bit
2k + 1. For timing t (the capture index of the first of 32 samples)

* ``CI(t) = sum over k of (ak * yI(t + k) + bk * yQ(t + k))``
* ``CQ(t) = sum over k of (ak * yQ(t + k) - bk * yI(t + k))``
* ``M(t) = (CI >> 3)**2 + (CQ >> 3)**2``, 32 bits unsigned

Peak, best hypothesis and report metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each hypothesis the peak is the largest M(t) over the window, the earliest t on a tie; a
window whose every M is 0 gives metric 0 at WINDOW_START. The best hypothesis has the largest
peak metric, the lowest h on a tie. The report carries its h, timing and metric bits 31:10.

History filters
~~~~~~~~~~~~~~~

The measurements are the best timing, the best hypothesis's phase increment read as a signed
32-bit number, and the best metric. With ``s`` the state, ``m`` the measurement and
``n`` = CTRL.FILTER_SHIFT, the new state is

* ``m * 256`` if the update count is 0 or n = 0,
* else ``s + ((m * 256 - s) >> n)``.

The state is kept as a 64-bit two's-complement number. The difference ``m * 256 - s`` is
formed exactly, without a wrap, so the new state always lies between the old state and
``m * 256`` and fits 64 bits. Each memory keeps its own update count in its word 4b + 1, which then
increments, held at 65,535. The timing is stored zero-extended, the increment as its 32 raw
bits, and the metric as is.

Rank
~~~~

After the update, RANK is the number of other beams whose power state (history memory 2,
word 4b + 0, compared as signed 64-bit numbers) is greater than the beam's new power state, plus the number of lower-numbered
beams whose state equals it. Beams never searched hold state 0 after the sweep.

Where requests meet
-------------------

==========================================  ================================================
Case                                        Outcome
==========================================  ================================================
software and a unit on one SRAM             the unit gives software a cycle at least every 8
                                            cycles; the order of a software write and a unit
                                            write to one word is free
software reads a peak or history word       it reads the word before or after the update,
during its update                           never a mix
push to a full request queue                ERROR, no effect
report ready while ``rpt_ready`` is low     the report waits; up to 4 reports queue, the
                                            one on ``rpt_*`` included, then searches wait,
                                            then captures wait
both capture buffers full                   no new request is popped
software writes the beam or hypothesis      free: the search uses the old or the new word,
table of a beam under search                read once when the search starts
access to a stopped or reset domain         ERROR within 16 fabric cycles, no effect
the domain stops or resets while an         a core access is answered from the core side's
access is in flight                         result (OKAY if executed, else ERROR); a sample
                                            read is answered if the sample side's answer
                                            comes in time, else ERROR after the timeout
two accesses to one domain                  the second ends in ERROR while the first is open
==========================================  ================================================

Resets
------

Every reset is asserted asynchronously and released synchronously on its own clock. Asserting
``core_rst_n``, ``smp_rst_n`` and ``fab_rst_n`` together for at least 4 ``core_clk`` cycles
(with every clock running) is the block reset, which clears everything. The single-domain
resets, their minimum lengths and the stop rules are given in the reset and clock-stop
specification.

============  ======================================================================
Reset alone   Effect
============  ======================================================================
core          drops the search being read, correlated, merged or filtered, before its
              report is queued: no report, DROPPED counts it, its buffer is freed.
              Queued requests, full buffers, queued reports, registers and tables stay.
              Core accesses can end in ERROR until 5 ``core_clk`` cycles and 3
              ``fab_clk`` cycles after ``core_rst_n`` rises, with ``core_clk``
              running and no stop in progress. Later ones are served.
sample        clears the capture being written; that capture starts again at the next
              idle slot under the same search number. Full buffers stay.
fabric        clears the AHB slave. No search is dropped. An access already passed to
              a domain is completed there and its answer dropped.
============  ======================================================================

No port accepts a transfer while the logic behind it is in reset: during the fabric reset
``ahb_hreadyout`` is high and ``ahb_hresp`` low (idle, as AHB-Lite requires), and every
access in the first cycle after it (its address phase on the second ``fab_clk`` edge after
``fab_rst_n`` rises) is served normally; during a core reset ``rpt_valid``
holds a queued report (the report queue is in the block-reset group); during a sample reset
``iq_*`` is ignored.
