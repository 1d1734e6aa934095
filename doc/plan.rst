Ortler-NBM plan
===============

Ortler-NBM is the neighbor-beam monitor of the terminal chip. In each receive slot that the
terminal's own TDMA frame leaves idle it captures 1,024 complex samples of one candidate
beam's broadcast burst, searches the capture for that beam's unique word over a timing window
and up to 16 Doppler hypotheses, keeps the peaks and a filtered history of 64 beams, ranks the
beam and sends one report a search. The block is built in IHP SG13G2 as one hardened level,
``ortler_nbm``, and closes at 160 MHz at the slow corner (1.08 V, 125 C) from release 4.0
(128 MHz before). From release 4.1 one layout runs at 128 or 160 MHz.

This plan is the specification of the block's construction. What is seen at the ports and
registers, and the bit-exact arithmetic, are in the interface manual. The module ports and
internal handshakes are in the chapter on units and internal interfaces, and the resets and
clock stops in the reset and clock-stop specification.

Search sequence
---------------

A search passes through the units in this order: scheduler, tune request, capture front end,
capture reader, lanes, peak merge, history, report output.

1. The scheduler pops a request when a buffer is free and no capture is open, numbers the
   search and runs the tune handshake with the beam's frequency word.
2. It grants the buffer to the sample side, which captures from the next idle slot.
3. When the buffer is full, the search control reads the beam table and the hypothesis table,
   loads the lanes and starts the capture reader.
4. The reader sends the window's samples, one a core cycle, to every lane. Each lane derotates
   the sample by its hypothesis, correlates it against the 32-symbol unique word and keeps the
   largest metric of the pass.
5. With ``LANES`` = 8 a search of 16 hypotheses takes two passes. The second pass follows the
   first with no gap, because every lane takes its next increment on the pass's first sample.
   After a pass of odd length the reader leaves one idle cycle, so that no capture memory is
   read on two edges in a row (section SRAM timing).
6. The peak merge writes each hypothesis's peak and finds the best hypothesis. The history
   unit updates the beam's three filters, ranks the beam and queues the report, which frees
   the buffer.

Cycle budget
~~~~~~~~~~~~

The testbench reports the worst search of its sustained workload, counted in core cycles from
the edge that writes the capture's last sample to the acceptance of the report with
``rpt_ready`` high. The limit is 2,200 cycles, the 2,100 of the requirements plus 5%.

=====================================================  =======
Step                                                   Cycles
=====================================================  =======
capture done: sample register, synchronizer, table     4
beam and hypothesis table reads, lane loads            8
two passes of 1,024 samples                            2,048
reader, broadcast, rotator, correlator, metric, peak   about 17
peak merge input stages, writes, best hypothesis       about 8
history read, filters, write                           about 8
rank scan of 63 beams                                  about 70
report queue to ``rpt_valid``                          2
total                                                  about 2,166
=====================================================  =======

At 6.25 ns the bench measures 2,162 cycles (13.5 us), one more than release 3.0's RTL at the
same period, from the reader's second read cycle. A capture lasts 1,024 sample cycles, 5,333 core
cycles at the nominal rate, so a search ends well before the other buffer fills, and the buffer
ping-pong sustains one search a slot.

``LANES`` is the sizing parameter. A pass takes ``LANES`` hypotheses, so fewer than eight lanes
need a third pass of 1,024 cycles and miss the limit. After the first synthesis ``LANES`` is set
to whichever of 8, 9 and 10 gives the cell count nearest 105,000. If 8 lanes are still well over
105,000, the planned size is corrected here and the design is neither padded nor cut.

Datapath widths
---------------

=====================  ========  ===============================================================
Value                  Bits      Note
=====================  ========  ===============================================================
capture sample I, Q    12 (16)   stored sign-extended to 16 bits
NCO phase, increment   32        angle index is the top 8 bits
sine, cosine           12        2047 full scale
rotated sample         13        the rounded product sum never leaves 13 bits
correlation CI, CQ     18        32 terms of the form +-(yI +- yQ), at most 2 x 4,094 each
metric                 32        two squares of 15-bit values, so below 2**29
filter state           64        measurement times 256, 8 fraction bits
=====================  ========  ===============================================================

Pipelining
~~~~~~~~~~

The arithmetic is pipelined for 6.25 ns at the slow corner. After 0.23 ns of uncertainty,
about 0.45 ns of clock-to-output and setup, and 5% of derate, about 5.3 ns remain for logic and
wire in a stage, and the stages are cut for about 4.8 ns (13 to 15 cells of the kit at the slow
corner). Release 3.0 was cut for 6.0 ns at 7.8125 ns; the stages that release 4.0 added are in
section Timing budget at 160 MHz. The rotator's multipliers and the metric's
squarers take two stages each. The capture holds 12-bit samples sign-extended to 16 bits, so the
multipliers take the 12 significant bits. Each tap adds +-(yI + yQ) to one correlation output and
+-(yI - yQ) to the other, so forming those two sums once leaves 32 terms an output, and the
correlator takes three stages.
Every SRAM output is registered in its wrapper with no logic in front (see SRAM timing).

Memories
--------

All eleven SRAMs are the kit's macros behind wrappers. ``A_DLY`` and ``B_DLY`` are tied to 1,
the BIST inputs are tied inactive, and the bit masks are tied to all ones where a memory never
writes part of a word.

====================  ==================================  ================  ===========  ===================
Instance              Macro                               Size (um)         Owner        Contents
====================  ==================================  ================  ===========  ===================
``cap_mem0``-``3``    RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77   capture,     capture buffers
                                                                            reader
``peak_mem0``,        RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34   peak merge   peak table
``peak_mem1``
``hyp_mem``           RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34   search       hypothesis table
``hist_mem0``-``2``   RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 x 118.78   history      history
``uw_mem``            RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 x 118.78   search       beam table
====================  ==================================  ================  ===========  ===================

The macros cover 1.382 mm2. Buffer 0 is ``cap_mem0`` (even samples, sample n at address
n / 2) and ``cap_mem1`` (odd samples), buffer 1 is ``cap_mem2`` and ``cap_mem3``. Until release
3.0 each buffer held samples 0 to 511 in its first macro and 512 to 1,023 in its second. Port A of each buffer memory is the
sample side's (writes, and software reads), port B the core side's (the reader). SRAM contents
are never reset. They power up random, so the block clears the peak table and the history by a
sweep after the block reset, and software writes the beam and hypothesis tables before it sets
``CTRL.ENABLE``. The owning unit gives software a cycle at least every 8 cycles, sweeps
included.

SRAM timing
~~~~~~~~~~~

At the slow corner the kit's Liberty gives 6.56 to 6.86 ns from clock to read data for the
two-port 512x32, 6.42 to 6.73 ns for the 512x64, 5.15 to 5.46 ns for the 256x64 and 5.13 to
5.44 ns for the 256x32, over the tables' range of slews and loads. No 512-word macro can be read
in one 6.25 ns cycle, so from release 4.0 their reads take two cycles:

- The wrapper loads its read register on the second edge after the address, from a flag that
  follows the read, and asserts in every simulation that the port is neither read nor written
  in the cycle after a read (``read_then_idle``, ``b_read_then_idle`` on the core port of the
  capture buffers).
- The functional SDC gives each path from such a macro's clock pin to its read register a
  multicycle of 2 for setup and 1 for hold.
- The capture reader alternates between the even and the odd macro of a buffer, so it still
  hands the lanes one sample a core cycle. A pass of odd length ends on the parity on which the
  next pass begins, and the reader leaves one idle cycle between such passes.
- The search control reads ``hyp_mem`` and the peak merge ``peak_mem`` for software and table
  loads only, with an idle cycle after each read.

The 256-word macros keep one-cycle reads, because the rank scan reads ``hist_mem2`` on 63
cycles in a row and two-cycle reads would add 63 search cycles. Their read registers sit at the
macro pins with no logic in front, and the macro's clock must not arrive later than that
register's. The clock tree treats each SRAM clock pin as a sink of the register tree.

The macros want 0.85 to 1.4 ns of input hold at the slow corner, depending on slews. Hold is
budgeted at 1.0 to 1.4 ns on every SRAM input and is met with delay cells in the data path,
which has several nanoseconds of setup slack on every SRAM input. A launch on the falling edge
would move the SRAM controls' reset release off the lanes' edge, so it is not used.

Timing budget at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 runs the core clock at 6.25 ns. Before any change to the RTL, the routed layout of
release 3.0 was timed at 6.25 ns on the sign-off's parasitics in both modes at the slow, typical
and fast corners (``flow/timing_budget.tcl``, classes by ``flow/timing_budget.py``). Only setup
at the slow corner in ``func`` failed, on 600 endpoints. Hold, ``shift``, the other corners and
recovery and removal had no failing endpoint. The table gives each class with its count, worst
slack and logic depth in cells, and the measure taken for it with its cost.

========================  =====  ======  =====  ====================================  =========  ============
Class                     Ends   Worst   Depth  Measure                               Registers  Search
                                 (ns)                                                            cycles
========================  =====  ======  =====  ====================================  =========  ============
reads of ``cap_mem``      96     -1.298  0      two-cycle reads of even and odd       +27        +1, one more
(2P 512x32)                                     samples, reader one stage longer                 between odd
                                                                                                 passes
reads of ``peak_mem``,    192    -1.286  3      two-cycle reads, a ``hyp_mem`` read   +6         0, +1 when
``hyp_mem`` (512x64)                            serves two lanes                                 fetched at
                                                                                                 the take
bridges and               18     -0.803  17     answer data selected by the bridge    +2         0
configuration reads                             step alone
peak merge compare        14     -0.705  32     select steps in three stages, 10-bit  -1         0
chains                                          segment compares
synchronous reset copy    25     -0.617  15     peak table port answered in the       (above)    0
                                                merge, grant registered
``uw_mem`` read           8      -0.582  2      clock pin one tree level earlier      0          0
(256x32)
history filters and       34     -0.508  33     one-hot shift select, preloaded       +30        0
rank scan                                       carries, byte flags of the rank
search control            11     -0.452  21     read count in two stages, software    +42        0
                                                answer registered
lane stages               153    -0.382  34     none in the RTL, synthesis and        0          0
                                                repair at 6.25 ns
memory data to logic      2      -0.251  10     read count in two stages              (above)    0
ports                     31     -0.178  12     ``rpt_ready`` selects the report      0          0
                                                queue's next state last
clock gate enables        1      -0.161  4      layout repair                         0          0
``hist_mem`` reads        14     -0.141  1      clock pin one tree level earlier      0          0
(256x64)
broadcast to the lanes    1      -0.003  13     layout repair                         0          0
========================  =====  ======  =====  ====================================  =========  ============

Registers are counted in the synthesized netlist by unit, the SRAM wrappers' read flags with
their units. No measure adds to the capture latency but the read cycle. The sums fit the limits
of release 4.0:

- Search cycles: the release 3.0 RTL takes 2,161 at 6.25 ns, 39 below the limit of 2,200. The
  measures add 1 to every search, 1 more between two passes of odd length and 1 more when the
  table fetch starts at the take, 3 at most. The bench measures 2,162.
- Capture latency: one more read cycle, 56.20 ns (9 core edges) against 76.30 ns, one sample
  cycle plus 7 core cycles.
- Cell area: synthesis gives 1,830,797 um2 and 16,461 registers against 1,805,324 um2 and
  16,355 registers for the release 3.0 RTL at 6.25 ns (+1.4%). The layout's repair adds more.
  The sign-off's cell area is in the run record, against at most 6% above release 3.0's
  2,234,874 um2.

The lanes keep the RTL of release 3.0, which the lane proof ties to release 2.1 at its ports.
Their deepest stage, the correlator's first adder stage, met 6.25 ns after routing once the tree
and repair ran at the new period. The 256-word SRAMs keep one-cycle reads (section SRAM timing).

Clocks and modes
----------------

=============  ===========  ===========================  ============  ========  ==============================
Clock          Period (ns)  Setup / hold uncert. (ns)    Insertion     Skew      Sinks
=============  ===========  ===========================  ============  ========  ==============================
``core_clk``   6.25         0.23 / 0.05                  3.0 ns max    0.6 ns    core registers, port B of the
                                                                                 capture buffers, 7 1P SRAMs
``smp_clk``    32.552       0.9 / 0.05                   2.7 ns max    0.6 ns    capture front end, port A
``fab_clk``    20.0         0.6 / 0.05                   2.7 ns max    0.6 ns    AHB slave
``scan_clk``   40.0         0.23 / 0.05                  2.7 ns max    0.6 ns    every register and SRAM clock
                                                                                 pin, shift mode only
=============  ===========  ===========================  ============  ========  ==============================

The three functional clocks are mutually asynchronous. Each passes a clock mux at its root,
which selects ``scan_clk`` when ``test_mode`` is high. The core clock then passes the root gate,
a ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with its test enable tied to
``test_mode``. The root gate drives every core register and the 11 SRAM clock pins. The stop
control and the core reset synchronizers, about 30 registers, run on the ungated core clock,
because they must see wake events and release resets while the gate is closed. Their branch is
delayed to match the gate and the gated tree, so that the core domain's skew and the
port-register rule hold for them too. From release 3.0 further gates stand behind the root gate
(section Clock gating).

Behind the root gate, 25 bank gates stop the clock of the core banks that load on an enable,
2,132 register bits (release 3.0: 2,185) of ``peak_merge``, ``search_control``, ``report_out``, ``scheduler`` and
``config_regs`` (units manual, section Bank clock gates). The history unit's banks stay on
enables: behind gates its registers at the east edge became the latest sinks of the tree. A register costs
about 6 uW clocked at 128 MHz even when its data hold, and the leaf of the core tree about
1.8 uW more, while a ``sg13g2_slgcp_1`` costs about 4 uW. A gate therefore pays for itself from
one register on. Only banks of at least 16 bits get one, so that the tree gains no branch for a
few registers. The bank gates take ``scan_en`` as test enable: they are open in shift, and keep
their function while ``test_mode`` is high and ``scan_en`` low, as in the bench's scan clock
phase. On ``test_mode`` they would load their banks at every ``scan_clk`` edge of that phase,
and tied low they would stop the scan chains at the first closed gate. The root gate keeps
``test_mode``.

In ``shift`` every sink is on ``scan_clk``, one domain, so the three trees together must meet
2.7 ns of insertion from the ``scan_clk`` pin and 0.6 ns of skew. The core tree is therefore built
to at most 2.6 ns from its pin at the slow corner, which keeps 0.1 ns of the scan clock's limit,
``scan_clk`` enters beside ``core_clk`` at the middle of the west edge with the core mux by the
pins, and the sample and fabric trees are balanced to the core tree's latency. Insertion delay is measured from the clock port to each sink, and skew over each
domain's registers and SRAM clock pins, in each mode at every corner.

There are two modes, ``func`` and ``shift``, with one SDC each in ``constraints/``. In ``func``,
``test_mode`` and ``scan_en`` are held at 0 by case analysis. In ``shift`` both are held at 1,
only ``scan_clk`` is defined and the functional clock ports reach nothing. Capture is not a timed
mode.

Clock trees
~~~~~~~~~~~

The core tree is built from its leaves up at the tree stage. Each bank gate that stands more
than 100 um from the centre of its registers is first moved there, because the whole way from a
gate to its registers lies behind the gate. The subtree behind each lane and bank gate is then
built on its own. The root gate drives all 33 gates through one trunk cell beside it, and its
own registers, SRAM clock pins and spare flip-flops through one driver in each of four regions,
which group them by place, starting from a two by two grid over the core. Each region's tree
holds registers alone and takes 0.5 to 0.7 ns, less than the gate subtrees. The last pass builds
the way from the muxes through the root gate to the trunk cell and the region drivers, and
balances each branch by the delay behind it. The trunk cell and the region drivers are
dont_touch, so that the last pass keeps them.

Up to release 4.1 the tree builder took all core sinks in one pass and put the lane and bank
gates on the leaves of the core tree. The lane gates, within 250 um of the root gate in the
trunk channel, were reached through the centre of the whole tree 400 um to the east. The placer
puts the bank gates by their enable logic, on release 5.0's first placement up to 2.4 mm from
their registers (the scheduler's frequency bank). Everything else was delayed to the latest gate
subtree. The table
follows the way to the latest sink of release 5.0's first placement in both builds, measured by
``make clock-check`` on the routed layout at the slow corner in ``shift``, on the flow's
extraction. The one-pass tree is the layout of the flow at commit 6c9d0f0, the other that of commit
d9644e1 on the same placement.

====================================  ========================  ========================
Part of the way                       One pass (ns, cells)      From the leaves (ns, cells)
====================================  ========================  ========================
``scan_clk`` pin through the mux      0.243, 1                  0.244, 1
mux to the root gate, 1,150 um        0.314, 3                  0.324, 3
root gate                             0.161                     0.173
root gate to the lane gate            0.966, 7                  0.613, 6
lane gate                             0.167                     0.163
lane gate to the latest sink          0.877, 6 (lane 3)         0.743, 6 (lane 6)
latest sink                           2.728                     2.260
====================================  ========================  ========================

The clock pins of the 256-word SRAMs move to the nearest earlier tree net of the same polarity,
one buffer or two inverters up, or three cells where an inverter stands behind a buffer. On the
first layout that put ``uw_mem``'s clock 0.32 ns ahead of its leaf and 0.435 ns before the
latest core sink, which sets the core skew.

The insertion and skew on both layouts, on the flow's extraction:

=============  ======  ===============================  ===============================
Clock          Corner  One pass (ns)                    From the leaves (ns)
=============  ======  ===============================  ===============================
``core_clk``   slow    2.686, 0.387                     2.218, 0.435
``core_clk``   typ     1.753, 0.277                     1.449, 0.289
``core_clk``   fast    1.217, 0.198                     1.026, 0.223
``scan_clk``   slow    2.728, 0.387                     2.260, 0.435
``scan_clk``   typ     1.778, 0.277                     1.474, 0.289
``scan_clk``   fast    1.236, 0.198                     1.044, 0.223
``smp_clk``    slow    1.022, 0.170                     0.839, 0.035
``fab_clk``    slow    0.754, 0.018                     0.658, 0.017
=============  ======  ===============================  ===============================

On the sign-off's parasitics of the new layout (``signoff run`` with ``--only
parasitics,clocks,slack``, then ``make clock-check`` with ``CLOCK_SPEF_DIR``) the scan clock's
insertion is 2.247 ns and the core clock's 2.205 ns with 0.423 ns of skew at the slow corner,
13 ps under the flow's extraction. The slack check passes with setup +0.220 ns at the slow corner
and hold +0.082 ns at the fast one. The four flip-flops that release 4.1 added
(``flow/release41_registers.txt``, given to the check as ``CLOCK_NEIGHBOURS``) arrive -0.013 to
+0.076 ns from the ``CTRL`` bank at the slow corner, -0.009 to +0.040 ns at the typical and
-0.008 to +0.039 ns at the fast one, in both modes. The latest of them is ``hold[4]``, which runs
on the ungated clock of the stop control.

The placement of commit 6ca4b5d, whose placement stage legalizes ahead of its electrical repair,
was routed with both trees as well. The one-pass tree gives the scan clock 2.508 ns at the slow
corner with 0.315 ns of skew on the flow's extraction (2.501 ns on the sign-off's parasitics),
its latest sink on the stop control's ungated branch 19 cells from the mux. The tree from the
leaves gives 2.336 ns with 0.327 ns of skew, and setup +0.201 ns on the route's own report. The
one-pass tree thus moved by 0.22 ns between two placements of the same netlist, while the tree
from the leaves stayed within 0.08 ns.

Scan
~~~~

Every register is replaced by its scan twin after the floorplan and stitched into 16 chains by
location after a first global placement: 14 in the core domain, one in the sample domain and one
in the fabric domain, balanced within each domain. Each chain stays within one clock tree, so no
chain needs a lockup latch, and no chain ends on the first stage of a synchronizer. ``scan_en``
gets a buffer tree.

Port budgets
------------

=============================  ============  ======================================================
Ports                          Clock         Budget and reason
=============================  ============  ======================================================
``iq_*``                       ``smp_clk``   1.0 ns min and 14.6 ns max from ``smp_clk`` at the pin,
                                             because the clock arrives with the data. The sample
                                             tree is balanced to the core tree for shift mode, so
                                             the 1.0 ns hold is met with delay in the data path,
                                             which has about 17 ns of setup slack.
``rpt_*``                      ``core_clk``  3.5 ns in and out, from the mean clock arrival at the
                                             registers, because the chip's tree balances the
                                             neighbor with this block.
``ahb_*``                      ``fab_clk``   10 ns in, 9 ns out, from the mean clock arrival.
=============================  ============  ======================================================

Sign-off holds the registers on port paths to within 300 ps of their domain's mean clock
arrival. The report and AHB registers sit at the south edge while most core registers lie north,
so the trees are balanced to the mean and the port registers get no useful skew. The
asynchronous inputs (resets, ``stop_req``, ``tune_ack``) and every crossing between clocks are
bounded by ``set_max_delay`` of one period of the receiving clock, ignoring clock latency, with
the hold check removed, and each has a listed synchronizer scheme.

Floorplan
---------

Outline
~~~~~~~

The die and the lane fences are derived from a measured layout by ``flow/outline.py``, which
writes them into ``flow/outline.tcl`` for the floorplan. ``make outline`` measures the placed
layout (the cell area inside each lane fence, with scan flops, placement repair and spare cells)
and the layout after global route (all cells, with the clock trees and timing and hold repair),
keeps the figures in ``flow/outline.json`` and derives the outline from them. The fixed parts come
from the floorplan settings and the macro sizes: the capture cluster (2 x 219.77 + 100 um), the
north row (3,010 um long, 191.34 um high) with its 150 um strip, the history stack (784.48 um
wide) with its halo, the trunk and lane channels, and 20 um of core margin on every side.

The derivation takes two outlines and keeps the one that holds the lanes:

1. The die for 62% utilization at 1.6:1, no larger than the locked die area (6.4 mm2 from
   release 4.0, 6.05 mm2 before). The
   band between the capture cluster, the north strip and the history stack then gives the fences.
2. If the fullest lane would fill those fences beyond 79.5%, the fences are sized from the
   fullest lane at 79.5% instead, and the die is the smallest that holds them near 1.6:1.

The fill aim stays half a point under the floorplan check's limit of 80%, because repair at
placement adds a few hundred square microns to a lane that the measurement did not see. The
macros and channels keep their size when the cells shrink, so the fences take the whole change
of the cell area in the lanes.

The committed outline of release 4.0 comes from the first routed layout at 160 MHz
(``flow/outline.json``). It stands beside that of release 2.0, which releases 2.1 and 3.0 kept,
and the measurement of release 5.0's first layout, which keeps release 4.1's outline:

======================================  =======================  =======================  =========================
Figure                                  Release 2.0 (measured,   Release 4.0 (measured    Release 5.0 (measured,
                                        with spare cells)        at 6.25 ns)              outline kept, run r29)
======================================  =======================  =======================  =========================
fullest lane at placement               211,499 um2 (``lane0``)  211,361 um2 (``lane7``)  212,072 um2 (``lane0``)
cells after global route                2,238,260 um2            2,278,023 um2            2,297,406 um2
macros                                  1,381,938 um2            1,381,938 um2            1,381,938 um2
die at 62% and 1.6:1                    3,109 x 1,943 um         3,126 x 1,954 um         3,134 x 1,959 um
its fences, fill of the fullest lane    543.36 x 487.62 um,      547.20 x 495.18 um,      549.60 x 495.18 um,
                                        79.8%                    78.0%                    77.9%
outline set by                          fullest lane             62% utilization          release 4.1
lane fence                              541.92 x 491.40 um,      547.20 x 495.18 um,      547.20 x 495.18 um,
                                        79.4%                    78.0%                    78.3%
core                                    3,063.84 x 1,901.34 um   3,085.44 x 1,908.90 um   3,085.44 x 1,908.90 um
die                                     3,104 x 1,945 um,        3,126 x 1,954 um,        3,126 x 1,954 um,
                                        6.037 mm2, 1.60:1        6.108 mm2, 1.60:1        6.108 mm2, 1.60:1
utilization after global route          62.1%                    62.1%                    62.5%
======================================  =======================  =======================  =========================

At 160 MHz the timing repair adds about 40,000 um2 of cells outside the lanes, while the lanes
keep their size. The die for 62% utilization then leaves the fullest lane at 78.0%, under the
fill aim, so from release 4.0 the utilization sets the outline and the lanes gain room. The
sign-off configuration holds the derived die as a goal on ``die_area_um2``. In release 2.0 the
fullest lane set it: the register recovery took 32 registers out of each lane's correlator, and
the spare clusters and the 749 lane copies that synthesis keeps (run r20) took the room back.

Release 5.0 is laid out anew on release 4.1's die, and every pin stays where release 4.1 has it,
because the chip's floorplan holds them. ``make outline`` therefore measures a layout into
``build/outline`` and prints the die and fences that it would derive beside the kept ones, with
the utilization and lane fill that the layout has in the kept outline. It writes neither
``flow/outline.json`` nor ``flow/outline.tcl``, so ``make outline-check`` still finds the
committed outline equal to the derivation from release 4.0's measurement. On release 5.0's
layout (run r29) the derivation gives 3,134 x 1,959 um, 8 um wider and 5 um taller than the kept
die, because 19,400 um2 more cells stand after global route than in release 4.0's measurement.
The kept die holds that layout at 62.5% utilization with the fullest lane 78.3% full, under the
floorplan check's 80%, so it stays. The first layout of the same RTL, with the placement of
commit 6c9d0f0, derived 3,131 x 1,957 um.

``make pin-check`` compares the die and each pin's shapes, layer and direction on the placed and
the routed layout with release 4.1's, and fails on any difference or on a DEF that it cannot read
in full. Its reference, ``flow/release41_pins.txt``, is written by ``make pin-reference`` from
release 4.1's routed DEF (commit 12578b4) and holds the die and 283 pins with 538 shapes, the
supply straps on TopMetal1 among them. Release 5.0's first placed and routed layouts match it.

The south-east region, below the history stack and east of the capture cluster, holds the
scheduler, report output, configuration and AHB logic by their pins and the spare clusters, and
is only partly filled. It is not given to the lanes: the band needs two rows of lane fences above
the capture cluster whatever the fences' width, so the die height is set by the capture cluster,
two lane rows, the north strip and the north row, and a lane placed in the south-east would need
a clock gate and trunk of its own outside the channel. The outline's utilization is met without
it.

Macros keep R0 (pins south) or MX (pins north) and are never turned by 90 degrees, because their
pins lie on one long edge on Metal2 and the SRAMs block Metal1 to Metal4.

=====================  =============================================================================
Place                  Macros and logic
=====================  =============================================================================
south-west corner      ``cap_mem0`` and ``cap_mem1`` (MX, pins north) under ``cap_mem2`` and
                       ``cap_mem3`` (R0, pins south), facing a 100 um channel that holds the write
                       and read registers. The cluster is 1,431 x 540 um. The I/Q pins and
                       ``smp_clk`` sit on the south edge just east of it, with the sample front end
                       at the channel's east mouth.
north edge             ``peak_mem0``, ``peak_mem1``, ``hyp_mem`` and ``uw_mem`` in a row (R0, pins
                       south toward the core), 80 um apart, with a strip of about
                       150 um below them for the peak merge and the lane loaders.
east edge              ``hist_mem0`` to ``hist_mem2`` stacked under the north strip with 150 um
                       channels (785 x 806 um with the channel under ``hist_mem2``), pins south.
                       Each filter of the history unit is fenced into the channel under its own
                       memory, and the history control lies below the stack.
centre                 the lane array, two rows of fences of the derived size (see Outline), four
                       columns for eight lanes (five narrower ones for nine or ten), between the
                       capture cluster and the north strip. A 60 um channel between the middle
                       columns carries the core clock trunk, the root gate and the core reset
                       release stage.
south middle and east  scheduler and report output by the report pins, AHB slave and configuration
                       by the AHB pins.
=====================  =============================================================================

The north row is 784.48 x 3 + 416.64 + 3 x 80 = 3,010 um long, which bounds the core's width
from below. Its macros are 191.34 um high. The east stack takes 3 x 118.78 + 2 x 150 = 656 um
below the north strip. The lane fences start 20 um above the capture cluster and 10 um inside
the west edge, and whatever the band leaves beyond them lies east of the fences, in front of the
history stack, and under the north strip.

The history channels were first 80 um wide. At that width the history unit's read path
crossed the crowded channel mouths and missed by 0.86 ns at global route, so they are 150 um.
The fences in the channels are exclusive (see Place). Without them the placer pulled the
scheduler's search numbers and counters, the report flags and the search metadata into the
mouth between ``hist_mem2`` and ``hist_mem1``, beside lane 7, and left a filter's carry
registers under ``hist_mem2`` while its adder sat above it, so that the carry wires detoured
round the macro.

Place
~~~~~

Placement keeps each lane's cells in its fence and each history filter's cells in the channel
under its memory. A cell joins a group by name (``g_lane[N]`` for the lanes, the filter's state,
carries, counts, memory read and write data and measurement for the history, as
``history_filters`` in the settings lists them) or by connection over nets of at most 12 loads
when all its grouped neighbours belong to that group. Buffers join a group when they lie within
10 um of its fence, once before the first legalization and again after electrical repair. The
buffers between a history memory's outputs and its read registers join that filter wherever they
lie, because the placer leaves them over the memory, out of the fence's reach. The fences come
off before the clock tree, because the legalizer would keep the tree's buffers out of them.

The placement is legalized before electrical repair, so that repair sizes each net for places
that stay. The history stack has no free rows between its fences and memories, and its shared
control (the return registers and the select decode of the carry preload) has loads in all three
fences. Legalized after repair, these cells moved by up to 270 um, and inverters of size 1 that
repair had sized for short wires drove up to 0.39 pF at 2.45 ns, which is the carry preload miss
of release 4.0. Electrical repair keeps 60% of the cells' slew limit (2.5 ns, so 1.0 ns) and 30%
of their load limits in hand. At the plain limits the select trees that legalization had
stretched stayed legal but slow, and the preload missed by 2.3 ns.

These trees are built by the placement, not by synthesis. Timing-driven global placement drops
the netlist's buffers (2,087 of 2,104) and sizes its inverters anew, so a synthesis with the
smallest inverters and buffers barred, a 0.8 ns slew limit and a 0.15 pF load limit, placed in
the former order, left release 4.0's preload at -3.642 ns, on inverters that synthesis had built
at size 2 and the placer had made size 1.

The setup slack of the core clock after placement, at the slow corner with ideal clocks, the
clock uncertainty and the 5% derate, is given below for the RTL at commit 6c9d0f0 with the
placer's seed of the flow (1) and two others, and for release 4.0's RTL:

============================  ==========================  ==========================
Netlist, seed                 Repair, then legalization   Legalization, then repair
============================  ==========================  ==========================
release 5.0 RTL, 1            -0.125 ns, 4 ends           +0.073 ns, 0 ends
                              (``hist_mem`` reads)
release 5.0 RTL, 2            -0.489 ns, 7 ends           -0.087 ns, 1 end
                              (``hist_mem0`` bit mask)    (history write data)
release 5.0 RTL, 3            -0.933 ns, 86 ends          -0.728 ns, 29 ends
                              (lane best metric)          (lane best metric)
release 4.0 RTL (b4b23e4), 1  -3.461 ns, 407 ends         -0.269 ns, 15 ends
                              (carry preload)             (carry preload)
============================  ==========================  ==========================

In the new order the carry preload and the ``hist_mem`` reads meet with every seed on the release
5.0 RTL, and the second seed misses on one end of the history write data. The third seed misses
in both orders on a lane's best metric compare, 23 cells deep with a select tree of six levels
behind it, which is left to the tree stage's repair. The preload select still spans the
three fences, so its slack depends on the netlist: a synthesis with a late derate of 1.10 on
cells gave a netlist whose preload read -0.394 ns in the new order.

With the flow's seed the new order costs 336 cells and 3,585 um2 at placement (134,346 cells,
2,186,174 um2), and synthesis is unchanged (119,604 cells). The same layout read +0.002 ns after
the tree stage and +0.131 ns after routing, and the sign-off's slack check on the routed layout
gave setup +0.134 ns and hold +0.100 ns.

Timing repair waits for the tree stage. A setup repair at placement deepened the core tree by two
levels (run r13), and a wire-length limit of 800 um put its buffers outside the history fences,
which sent the filters' control wires round the stack twice (run r21).
The lanes came to about 12,600 cells each instead of the planned 8,750, which fills their
regions to about 80% at placement while the south-east of the core stays sparse. The first
synthesis gave 123,377 cells at eight lanes, 17% over the planned 105,000, so the planned size
of the block is 123,000 cells at eight lanes: the lanes' arithmetic is fixed by the interface
manual, and eight is the fewest lanes that meet the cycle budget.

Pins
~~~~

South edge, west to east, bits ascending: sample group (``smp_clk``, ``iq_i``, ``iq_q``,
``iq_valid``, ``iq_slot``), report group (``rpt_data``, ``rpt_valid``, ``rpt_ready``), AHB group
(``fab_clk``, ``ahb_*``). West edge, south to north: resets, ``core_clk`` and ``scan_clk`` at the
middle, the stop handshake, the tune request, the rest of the scan ports.

Power grid
----------

Metal1 carries the cell rails. Metal5 carries horizontal straps, which also cross the SRAMs'
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and TopMetal1 carries vertical straps,
which are the block's supply pins. TopMetal2 belongs to the chip and holds no shape of this block.
Signals use Metal1 to Metal5, so Metal5 over the SRAMs is shared by the power straps and the
signals that cross them.

The static drop is at most 3% per rail. The chip feeds the block where its TopMetal2 straps cross
the block's TopMetal1 straps, at the pitch that the integration notes state. The drop of the
chip's own grid comes on top of the block's, so the 3% is the block's share, measured from those
feed points.

Spare cells
-----------

Clusters of spare cells stand over the whole standard-cell area, so that a change after the
release can be made in the metal layers alone, with the base layers, the placement and the clock
trees frozen. Every cluster holds the same mix of kit cells, named here without their
``sg13g2_`` prefix.

==================  ============  =====  =================================================
Kind                Cell          Count  Inputs
==================  ============  =====  =================================================
flip-flop           dfrbp_1       3      ``D`` low, ``RESET_B`` high, ``CLK`` on a clock
NAND2               nand2_1       3      low
NOR2                nor2_1        3      low
AOI21               a21oi_1       1      low
OAI21               o21ai_1       1      low
MUX2                mux2_1        1      low
XNOR2               xnor2_1       2      low
inverter            inv_2         2      low
buffer              buf_2         1      low
tie low             tielo         4      drives the 31 low inputs
tie high            tiehi         1      drives the 3 reset pins
==================  ============  =====  =================================================

A cluster is 22 cells of 326.6 um2 on four rows, about 22 x 15 um. Its flip-flops and gates
hold a 3-bit state machine with its next-state logic, or an equality compare of two bits, or of
six bits against a constant. A wider function takes the cells of two neighbouring clusters.
Each tie drives at most 8 inputs, the library's fanout limit, and stays inside its cluster.
Outputs are left open. A change cuts an input from its tie and leaves the tie driving the rest.

Placement
~~~~~~~~~

The clusters are placed by ``flow/spares.tcl`` after the first global placement, once the scan
chains are stitched, and before electrical repair. Their places are derived at run time from
the rows of the floorplan, never from fixed coordinates, so that they follow a changed outline:

1. A triangular grid with a reach of 190 um is laid over the rows. Each grid point moves to the
   nearest point of the rows among those that lie closer to it than to any other grid point.
2. Points of the rows that the grid leaves farther than 190 um get a cluster of their own, and
   clusters whose points the others reach too are dropped.
3. Each cluster takes the nearest free place of whole rows, inside one lane fence or outside all.
   Slivers of rows between the capture memories take a cluster of eight rows or of one column.
4. Points farther than 192 um from a cluster as placed get a cluster of their own.
5. Every region below gets a cluster where none stands yet.

The 8 um left below 200 um cover the moves of detailed placement. A cluster inside a lane fence
joins the lane's group, because detailed placement keeps every other cell out of the fence.

=====================  ==================================================================
Region                 A cluster stands in it when
=====================  ==================================================================
each lane              its cells' centre lies in the lane's fence
scheduler              8 or more cells named ``u_scheduler.*`` lie within 50 um of it
history                the same for ``u_history.*``
peak merge             the same for ``u_peak_merge.*``
capture side           the same for ``u_capture.*``, with flip-flops on ``smp_clk``
AHB and configuration  the same for ``u_ahb_slave.*`` or ``u_config_regs.*``, with
                       flip-flops on ``fab_clk``
=====================  ==================================================================

Synthesis names registers after their unit and gates by number, so a unit's region is where its
registers and named cells lie. The script places the region's cluster at the densest 50 um
square of the unit's registers on the region's clock, and counts a grid cluster only with twice
the cells above.

The release 2.0 floorplan takes 85 clusters, 1,870 cells and 27,760 um2, which is 1.29% of the
other cells' area at placement (run r22). The lanes hold 3 to 6 clusters each, and every point of
the rows lies within 192 um of a cluster. The spares must
stay within 1 to 1.5% of the cell area. A floorplan that needs more is corrected in the mix,
not in the reach.

Clocks and reset
~~~~~~~~~~~~~~~~

The flip-flops are connected to a clock before the clock trees are built, so that the tree
builder takes them as sinks and a later change finds them on a leaf of the tree. Each cluster's
flip-flops take the clock of most registers within 60 um of it, on the net that most registers of
that domain use. For the core domain this is the output of the root clock gate. The clusters of
the capture side and of the AHB slave are on ``smp_clk`` and ``fab_clk``, all others on the
gated core clock. At present 246 spare flip-flops are on the core clock, 3 on ``fab_clk`` and
6 on ``smp_clk``. ``RESET_B`` is tied high, so a spare flip-flop never resets, and a change that
needs a reset connects it to the domain's reset net.

The gates, the ties and the tie nets are dont_touch from the start, so repair and resizing leave
them alone. The flip-flops become dont_touch right after ``clock_tree_synthesis``, because the
tree builder refuses a sink that is dont_touch (ODB-0370).

Scan
~~~~

The spare flip-flops are plain ``sg13g2_dfrbp_1`` cells. They are created after the scan swap
and the stitching, are in no chain and do not appear in ``scan_chains.txt``. The scan shift check
counts only scan flip-flops against the chain file, so it is unchanged. This is acceptable
because a spare flip-flop with its data tied and its output open has no fault that any output
can see. A flip-flop that a change takes into use is then not scan tested, which the change's
record must state.

Check
~~~~~

The floorplan check (``make floorplan-check``) counts the spare cells by cluster, kind and
region, and fails on a region without a cluster, on a sample of the rows on a 10 um grid
farther than 200 um from a cluster's centre, on a cluster without one of the kinds, on a tie
with more than 8 loads, on a spare flip-flop whose clock pin does not trace back to a functional
clock port, and on an unused spare with an input not held by a tie or an output in use. A spare
that a change has taken into use drives a load, and fails the check if any of its inputs is
still tied. The check prints the spares used and left in each region, and measures the reach
from the clusters that keep a free cell. The lane fill limit of 80% counts the spare cells with
the lane's own, because the fences are sized with them (section Outline), and the spares' share
is printed beside it (up to 0.8% of a fence). On a routed layout (``make eco-floorplan-check``)
only the macros, pins, layers and spares are checked, since its DEF holds no fences and its
scan chains pass through the repair buffers.

Sign-off
~~~~~~~~

The sign-off's configuration has no entry for spare cells outside a frozen comparison. Tied
inputs and open outputs raise no structure item, and the checks against the RTL and the
synthesized netlist pass the spare flip-flops, so release 2.0 declares nothing. A metal-only
change on them keeps ``base_layers``, ``placement`` and ``clock_tree`` in its ``[frozen]``
table. A trial that rewired one spare NAND input on a placed layout passed a table keeping
those, ``logic``, the ports, pins and outline, and failed only ``netlist``, which names the
rewired spare. Such a change that keeps ``netlist`` lists the spares under ``except``, with the
reason that it rewires spare cells from their ties. Without ``netlist`` the frozen check sees no
change in the spares, and it refuses an ``except`` that matches nothing, so release 2.1 keeps
``netlist`` and lists both the spares and the registers that they feed.

Metal-only change
~~~~~~~~~~~~~~~~~

``make eco`` makes such a change on a routed database, as release 2.1 was made on the routed release
2.0 database. The RTL change is a patch (``ECO_RTL_PATCHES``), which ``eco/source.py`` applies to a
copy of the sources in ``build/eco/src``. Its logic in spare cells is written in a change file
(``ECO_CHANGE``): the signals of the layout that it reads, each given by its function of register
outputs, and the gates, the new flip-flop and the registers whose next state the gates replace.
``flow/eco_spares.py`` then

1. refuses unless the patched RTL's synthesis has each new register, and no other, that the
   layout lacks, so that the stage refuses a layout without the patch;
2. finds each signal as the nearest net of the layout that gives its function exactly, by
   simulating every net built from the function's registers over all their values, and takes
   only a net with fewer than 8 loads;
3. takes as spares the cells whose inputs are all held by tie cells and whose outputs are open.
   A gate may take a spare of its cell whose pins used by the change lie under no Metal1 or
   Metal2 shape of another net. A flip-flop must also be clocked from the same root gate output,
   through the tree, as the register that the change names for it;
4. gives each gate the nearest eligible spare to the centre of the cells that it connects, then
   moves and swaps gates among the eligible spares while the wire of the new connections falls;
5. connects the flip-flop's reset pin to the nearest net of the block reset with room for a load;
6. compares every register input and output of the changed netlist with the patched synthesis
   under random patterns, proves the next state of every register of the named units and of the
   changed registers equal with Z3, and proves that each rewired register differs in the
   layout, so that a change that is not needed is refused.

``flow/eco.tcl`` then makes the connections, routes the changed nets with every other net held,
releases once any held net that the router reports in the way, writes the spares used and the
nets released to ``build/eco/spares_used.txt``, and stops on any router or antenna violation,
because no diode can be added. Logic that the change leaves without a load keeps its place and
its inputs. Release 2.1's stage was tested on three bad changes and the layout without the
patch.

Release 4.1 used the same stage on the release 4.0 database, with three additions. A change may
rewire the inputs of an existing gate, or of the gate behind buffers on a register's input, and
may move every load of a found signal to a new net. The stage follows every changed gate forward
within the cycle and proves each register input, clock gate enable and macro pin that it reaches
equal to the patched synthesis, and refuses one that the patched synthesis lacks, because a
gate's other loads would otherwise escape the register proof. Spares are placed by a seeded
annealing of the weighted wire length, in which the paths that a late signal starts weigh more,
and pins that move onto nets of the layout count neither to the wire length nor to a spare's
anchor. The memory keep of four cycles needed no spare, since it was a change of pins on four
cells of the two compares. Release 4.1's stage was tested on seven bad changes and the synthesis
of the release without the patch.

Release 5.0 writes release 4.1's change into its sources, so the stage has no released change to
make. It keeps a trial change that is never released, ``CTRL`` bit 12 as a bit that software
writes and reads back (``tests/cases/eco_trial_rtl.patch`` and ``eco_trial_spares.toml``), which
``make eco`` makes on the routed layout by default. ``make eco-check-tests`` sees the stage refuse
the layout's own synthesis and four spoilt copies of the trial change (verification chapter,
section Spare-cell stage).

Release 4.1
-----------

Release 4.1 makes the release 4.0 layout correct for every core clock from 128 to 160 MHz, so
that one layout serves a chip that runs the block at 128 MHz in its base configuration and at
160 MHz in its fast one. Its changes are fixed by the counts against other clocks in the reset
and clock-stop specification: the watchdog's limit becomes six plus ``CTRL.WATCHDOG``, the wake
hold of the root gate becomes 31 cycles with a fifth counter bit behind the gate, and
``REVISION`` reads 0x0000_0401. Every other target of release 4.0 stays. The layout is signed
off at 6.25 ns under the locked limits, and the workload's power stays within 139.896 mW.

The change is made in metal on the release 4.0 spare cells, as release 2.1 was made on release
2.0 (section Metal-only change). The RTL, model, bench and unit bench changes stand as patches in
``eco/``, which ``make eco-source`` applies in name order to a copy in ``build/eco/src``, and
``make eco-synth`` synthesizes the patched copy. The locked bench stays as it is. ``make eco``
builds ``build/eco/final.*`` on the routed database of release 4.0 from spare cells alone, with
no cell added, removed, resized or moved, and with the base layers, the placement and the clock
trees frozen and compared. Only the nets that the change needs, or that block a chosen spare's
pins, are routed again. Spares are chosen by query from their clock root and their distance, and
the new flip-flops reset with the block reset. The ECO has a sign-off configuration of its own
with the same limits, a ``[frozen]`` table and targets of its own: no cell added, removed,
resized or moved, and a bound on the nets rerouted taken from a trial. The spare count is checked again on
the ECO layout, with every point of the rows still within 200 um of a cluster with free cells.
Release 4.0 stays rebuildable by ``make signoff`` from its commit. The targets below are those of
release 4.1's commit (12578b4); release 5.0 runs the same checks on the sources (section Release
5.0).

========================  ===========================================================================
Target                    What it shows
========================  ===========================================================================
``eco-model``             the model's tests on the patched model, the field included
``eco-unit``              every unit bench on the patched copy
``eco-bench-sim``         the patched bench on the patched RTL, at 7.8125 ns with ``WATCHDOG`` at 0
                          and at 6.25 ns with ``WATCHDOG`` at 1
``eco-gatesim``           the same two runs on the ECO netlist
``edge-loss-check``       ``stop_restart`` fails at both clocks with a limit of ten set through the
                          field, so the field reaches the watchdog at the top level
``watchdog-margins``      the watchdog's late-resolving unit bench passes with the right field at 128,
                          160 and 184.3 MHz and fails where the bounds predict
``answer-time-check``     the bridge and the stop control with every synchronizer late: the worst
                          table read against the timeout at 128 and 160 MHz, and an access to a
                          stopped core in ERROR within 16 fabric cycles
``eco``                   the ECO layout
``eco-checks``            the stage's own checks of the ECO layout, the spare count and reach
                          included
``eco-equiv``             the ECO netlist proved equal to the patched RTL
``timing-range``          the project's own timing of the ECO layout at 7.8125 ns on the sign-off's
                          parasitics, in both modes and at every corner
========================  ===========================================================================

The sign-off's mutant draw runs on the patched RTL. Setup only improves from 6.25 to 7.8125 ns
and hold does not depend on the period, and ``timing-range`` shows on a run that 128 MHz needs
nothing that the sign-off at 6.25 ns does not give. It also gives the new flip-flops' clock
arrival and their skew against the ``CTRL`` bank at every corner.

The wake hold alone does not bring the worst table read within the timeout at 128 MHz. With
every synchronizer on its way resolving late it is answered 21 core and 3 fabric cycles after its
address phase, 224.06 ns against the 220 ns that the timeout leaves, because the bridge's own
request synchronizer can resolve late once the gate stays open. The plan therefore also shortens
the time for which the search control and the peak merge keep their memory from a waiting
software access, from six cycles to four (``eco/rtl_memory_keep.patch``), which gives
19 + 3 cycles, 208.44 ns. In the layout this is a change of the two compares of the wait count,
and ``answer-time-check`` reaches the case at 128 and 160 MHz.


Release 5.0
-----------

Release 5.0 writes release 4.1's function into the sources and lays the block out again, so
that the base layers carry what release 4.1 carried in metal. The outline, the die of
3,126 x 1,954 um, every pin, the macro places, the channels and the trunk stay as in release 4.1
(section Outline), and ``make pin-check`` holds the die and the pins to release 4.1's. The
layout is signed off at 6.25 ns under the locked limits and timed at 7.8125 ns, so it serves
128 to 160 MHz as release 4.1 does.

The RTL says the change as a designer would. ``CTRL.WATCHDOG`` feeds the scheduler's
reaches-or-passes compare against six plus the field, and the search control and the peak merge
keep their memory four cycles. The wake hold counts its five bits together on the ungated root
clock beside the rest of the stop control, since the base layers no longer need the spare
flip-flops' clock. The four flip-flops that release 4.1 added are scan flip-flops in the core
chains. Release 4.1's patches leave the head, and the spare-cell stage stays in the flow for the
next change, tested on a trial change that is never released.

========================  ===========================================================================
Target                    What it shows
========================  ===========================================================================
``release-equiv``         every unit and the top register for register equal to release 4.1's patched
                          RTL, with the wake hold cut to one free input on both sides
``answer-time-check``     the worst table read within the timeout, a wake on a blocked edge and a stop
                          while the hold runs, failing on the stop controls of releases 4.0 and 4.1
``bench-sim-7.8125``,     the locked bench at 7.8125 ns with ``WATCHDOG`` 0 and at 6.25 ns with 1, on
``bench-sim-6.25``        the RTL; ``gatesim-7.8125`` and ``gatesim-6.25`` on the routed netlist
``bench-release``         the locked bench fails on release 4.0's RTL on the change alone
``pin-check``             die and pins as in release 4.1
``eco-check-tests``       the spare-cell stage refuses spoilt copies of its trial change on the routed
                          layout
``timing-range``          the layout at 7.8125 ns beside 6.25 ns on the sign-off's parasitics, every
                          register endpoint at 6.25 ns within 1 ps of the sign-off's
``parasitics-check``      the hand-off SPEF against the sign-off's parasitics at every clock sink
========================  ===========================================================================

Placement is judged before the tree stage's repair: the placed layout, at the slow corner with
ideal clocks, the uncertainty and the 5% OCV, must be within 5% of the period (section Placement).
The scan clock's insertion gets its margin from the tree's design, with at least 0.1 ns left on
the sign-off's parasitics as the aim (section Clock trees).

Release 5.1
-----------

Release 5.1 mends the AHB port around domain resets in the RTL of the AHB slave, the sample end
of the sample bridge and the clock and reset unit, and lays the block out again with the flow of
release 5.0 on the same outline, pins and limits. A metal-only change on the release 5.0
database was not taken: the mend adds about 30 flip-flops on the fabric and sample clocks and a
reset chain on each, while every spare flip-flop is on the core root clock, and a new layout of
the whole block takes under ten minutes. Every other unit is proved equal to release 5.0's.

========================  ===========================================================================
Target                    What it shows
========================  ===========================================================================
``unit``                  ``tb_ahb_reset`` and ``tb_capture_answer``: every access ends by its 16th
                          cycle with the effect of its answer, around fabric, core and sample resets
``ahb-reset-release``     the same benches fail on release 5.0's RTL with each of its faults
``release-equiv``         the nine units that the change leaves alone equal to release 5.0's
``answer-time-check``     rows of accesses still answered within the timeout with the forward limit
``pin-check``             die and pins as in release 4.1
========================  ===========================================================================

Release 5.2
-----------

Release 5.2 mends the AHB port during a block reset whose ports rise in steps, in the AHB slave
and the clock and reset unit, and lays the block out again with the flow of release 5.1 on the
same outline, pins and limits. A metal-only change on the spare cells of the capture region's
cluster was possible but not taken, because a new layout takes under ten minutes and leaves no
patch beside the sources.

============================  =======================================================================
Target                        What it shows
============================  =======================================================================
``unit``                      ``tb_block_reset``: every read during a block reset in steps ends by
                              its 16th cycle in ERROR or with the register's value
``block-reset-release``       the same benches fail on release 5.1's RTL with the stale answer
``parasitics-check``          the hand-off SPEF equal to the sign-off's parasitics
``pin-check``                 die and pins as in release 4.1
============================  =======================================================================

Power budget
------------

Release 2.1 draws 174.870 mW at the typical corner (1.20 V, 25 C) in mode ``func``, averaged over
the 630.2 us of the testbench's ``workload`` test, as its sign-off measured it on the routed
netlist (run r24). Release 3.0 is to draw at most 139.896 mW, 20% less, by fine clock gating.
The budget below is the power of run r24 split by unit and by kind, the share of the workload's
cycles in which each unit's registers change, and the saving that each gating measure can give.
It is written by ``flow/power_budget.py`` (``make power-budget``) into ``build/power/budget.txt``,
which also gives the clock tree by unit and each measure by lane and unit. The same target makes
it for the release 3.0 sign-off, from the sign-off's power folder (``POWER_DIR``, by default
``build/signoff/power``) and its layout (``POWER_DEF``)::

    make power-budget POWER_DIR=<sign-off>/power POWER_DEF=<layout>.def POWER_NAME="run rNN"

By unit
~~~~~~~

Every cell is counted once. The clock tree has rows of its own by clock, and the SRAMs by
instance. The register columns split each flip-flop's power into what its clock pin draws and
the rest, as described under Method.

===============================  ======  ==========  ==========  =============  =====  ====  =======  ======  =========
Unit                              Cells  Clock tree  Clock pins  Register data  Logic  SRAM  Leakage   Total  Share (%)
===============================  ======  ==========  ==========  =============  =====  ====  =======  ======  =========
lane 0                            13284                    7.18           3.32   4.16           0.00   14.66        8.4
lane 1                            13254                    7.18           3.38   4.18           0.00   14.74        8.4
lane 2                            13234                    7.19           3.43   4.13           0.00   14.76        8.4
lane 3                            13137                    7.18           3.53   4.35           0.00   15.06        8.6
lane 4                            13090                    7.18           3.42   4.28           0.00   14.89        8.5
lane 5                            13104                    7.17           3.43   4.24           0.00   14.85        8.5
lane 6                            13078                    7.18           3.48   4.24           0.00   14.91        8.5
lane 7                            13076                    7.18           3.59   4.36           0.00   15.13        8.6
capture reader                      427                    0.61           0.07   0.10           0.00    0.78        0.4
capture                            2485                    0.72           0.12   0.11           0.00    0.96        0.5
search control                     2306                    1.80           0.12   0.01           0.00    1.92        1.1
peak merge                         8396                    8.17           0.25   0.02           0.00    8.44        4.8
history                            7995                    4.75           0.44   0.02           0.00    5.21        3.0
scheduler                          1044                    1.00           0.10   0.01           0.00    1.11        0.6
report output                      1300                    1.33           0.12   0.00           0.00    1.46        0.8
configuration and AHB              1380                    0.78           0.05   0.02           0.00    0.85        0.5
clock and reset                    3343                    0.08           0.01   0.00           0.00    0.10        0.1
stop control                         86                    0.10           0.01   0.00           0.00    0.12        0.1
spare cells                        1907                    1.68           0.00   0.00           0.00    1.69        1.0
clock tree core_clk                  20        0.31        0.00           0.00   0.00           0.00    0.31        0.2
clock tree core_clk, gated         2925       29.49        0.00           0.00   0.00           0.00   29.49       16.9
clock tree fab_clk                   34        0.21        0.00           0.00   0.00           0.00    0.21        0.1
clock tree scan_clk                  14                    0.00           0.00   0.00           0.00    0.00        0.0
clock tree smp_clk                   64        0.21        0.00           0.00   0.00           0.00    0.21        0.1
SRAM u_cap_mem0                       1                    0.00           0.00   0.00  0.59     0.00    0.59        0.3
SRAM u_cap_mem1                       1                    0.00           0.00   0.00  0.59     0.00    0.59        0.3
SRAM u_cap_mem2                       1                    0.00           0.00   0.00  0.54     0.00    0.54        0.3
SRAM u_cap_mem3                       1                    0.00           0.00   0.00  0.53     0.00    0.53        0.3
SRAM u_history.u_hist_mem0            1                    0.00           0.00   0.00  0.08     0.00    0.08        0.0
SRAM u_history.u_hist_mem1            1                    0.00           0.00   0.00  0.08     0.00    0.08        0.0
SRAM u_history.u_hist_mem2            1                    0.00           0.00   0.00  0.14     0.00    0.14        0.1
SRAM u_peak_merge.u_peak_mem0         1                    0.00           0.00   0.00  0.17     0.00    0.17        0.1
SRAM u_peak_merge.u_peak_mem1         1                    0.00           0.00   0.00  0.17     0.00    0.17        0.1
SRAM u_search_control.u_hyp_mem       1                    0.00           0.00   0.00  0.10     0.00    0.10        0.1
SRAM u_search_control.u_uw_mem        1                    0.00           0.00   0.00  0.04     0.00    0.04        0.0
8 lanes                          105257                   57.44          27.58  33.94           0.02  118.99       68.0
block                            318653                                                               174.87      100.0
===============================  ======  ==========  ==========  =============  =====  ====  =======  ======  =========

The 179,659 fill and decap cells draw nothing. The eight lanes draw 68% of the block, and their
own clock cells (those with lane sinks only) 13.3 mW more. The 16,602 flip-flops' clock pins
draw 78.47 mW and the clock tree 30.23 mW, so the clock accounts for 62% of the block. The
SRAMs are enabled only when accessed, and their 3.03 mW is kept as it is.

By kind
~~~~~~~

=====================  ======  =========
Kind                       mW  Share (%)
=====================  ======  =========
clock tree              30.21       17.3
clock gates and muxes    0.02        0.0
register clock pins     78.47       44.9
register data           28.88       16.5
logic                   34.23       19.6
SRAM                     3.03        1.7
leakage                  0.03        0.0
total                  174.87      100.0
=====================  ======  =========

The clock tree row holds the buffers and inverters on the clock nets, the next row the root
gate and the clock muxes. Leakage is left out of the other rows. Traced this way the sign-off's
own groups come out exactly as it reports them: clock 30.23 mW, sequential 107.37 mW,
combinational 34.24 mW and macro 3.03 mW.

Method
~~~~~~

The script reads the sign-off's power table (``instances.tsv``), the activity that the power
check used (``activity.tcl``), the sign-off's ``report.json`` and the routed DEF. It fails on a
missing file, a line that it cannot read, a table whose instances differ from the layout's, and
internal, switching, leakage or total power more than 0.1% of the total away from the
sign-off's figures. ``tests/power_budget_test.sh`` runs it on the small cases that
``tests/cases/make_power_cases.py`` writes, one of them a table cut off in a line, and is part
of ``make check-tests``.

- Registers, macros and tie cells take their unit from the instance name that synthesis keeps.
- The clock cells are found by tracing the clock nets from each clock port through buffers,
  inverters, delay cells, muxes and clock gates to the register and SRAM clock pins, with
  ``scan_clk`` traced last so that it stops at the functional clocks' muxes. This finds 3,057
  clock cells: 2,925 behind the root gate, 20 ahead of it, 64 on ``smp_clk``, 34 on ``fab_clk``
  and 14 on ``scan_clk`` alone. A clock cell is given to the units of the sinks below it in
  proportion to their number.
- Unnamed logic (``_NNNNNN_``, ``rebuffer*``, ``fanout*`` and the like) takes, one connection
  step at a time from the named cells, the most common unit of its neighbours over signal nets
  of at most 12 loads. Scan, scan-enable and reset pins are left out of the neighbours. This
  places 112,821 cells, which draw 34.23 mW. 98% of the cells given to a lane lie in the box of
  that lane's registers. The 2,899 cells that no such net reaches, mostly the scan-enable buffer
  tree, take the unit of the nearest labelled cell and draw nothing in the workload.
- A flip-flop's internal power is split with the activity by a least-squares fit over all
  flip-flops of one cell, internal power = a x clock transition density + b x output
  transition density. The clock pin's part is a times the flip-flop's clock density, and the
  rest of its internal power and all of its switching power is register data. The fit gives
  19.0 fJ a clock transition for ``sg13g2_sdfrbpq_1`` (15,376 flip-flops), 19.3 fJ for
  ``sg13g2_sdfrbpq_2`` and 26.5 fJ for the spare ``sg13g2_dfrbp_1``, against 21.6 fJ for the 987
  ``sg13g2_sdfrbpq_1`` whose output never changes. The input terms follow the output too closely
  to be fitted apart, so they fall on the data side. This is an approximation. It is also about
  twice the CLK pin's own Liberty table (about 10.5 fJ a transition with data equal to output),
  so the power check charges more of the cell to each clock edge than that table. The budget
  follows the sign-off's figures.

Register activity
~~~~~~~~~~~~~~~~~

The testbench's ``workload`` test runs in the simulator, at full length, with an activity probe
on every register of the layout (``tests/power``). ``power_harness.sv`` instantiates the
testbench and includes the probes, which ``flow/power_budget.py probes`` writes from the
layout's register names. Each probe (``unit_activity.sv``) samples its registers at every edge
of their clock and counts the cycles in which any of them changes and the bits that change. A
probe stands on each unit, sampled on ``core_clk``, and on each bank of registers outside the
lanes, sampled on the bank's own clock. The harness also forms the window that a lane's clock
gate would take: the lane's load, the reader's broadcast (``smp_valid``) and the lane's tag
pipeline up to the cycle after its result. The run covers 80,601 core cycles in 629.7 us.

=====================  =========  ========  ======  ===============
Unit                   Registers  Changing  Window  Toggles outside
=====================  =========  ========  ======  ===============
lane 0                      1488      82.9    28.4             56.7
lane 1                      1488      82.9    28.4             57.7
lane 2                      1488      82.9    28.4             57.9
lane 3                      1488      82.9    28.4             58.6
lane 4                      1488      82.9    28.4             58.2
lane 5                      1488      82.9    28.4             58.2
lane 6                      1488      82.9    28.4             58.6
lane 7                      1488      82.9    28.4             59.1
capture reader               128      28.3
capture                      338      45.2
search control               386       5.0
peak merge                  1817       2.3
history                     1002       2.7
scheduler                    210     100.0
report output                283       0.0
configuration and AHB        238      17.5
clock and reset               20       0.0
stop control                  21      15.6
=====================  =========  ========  ======  ===============

A search of two passes keeps a lane's window open for 2,057 core cycles: 2,048 samples, the
pipeline and the result. The 2,159 cycles that the testbench reports per search run from the
capture's last sample to the report, so about 100 of them fall outside the lanes' window (the
table reads before it, and the peak merge, history, rank scan and report after it). The
searches start 4,517 core cycles apart (the median of 11), while a capture lasts 4,266. One
search of the workload (beam 12) keeps the window open for 240 cycles. Over the whole test,
which also holds the block reset, the table writes and the read-back, the windows are open in
28.4% of the cycles, and in 44.4% from the first search to the last result. A lane's registers
still change in 82.9% of all cycles, because the NCO phase runs on between passes and the
correlator line shifts the rotated sample, and 57% to 59% of their bit changes fall outside the
window. The scheduler's watchdog count (``quiet_cycles``) changes in nearly every cycle.

Savings
~~~~~~~

Each measure is estimated from the budget and the probes' counts, on these assumptions:

- A gated register's clock pin draws nothing while its gate is closed.
- Measure (a) puts a gate at the root of each lane's subtree, open in the lane's window. The
  lane's clock pins and its own clock cells scale with the window's share of the cycles, and
  its register data and logic with the share of its register bit changes that fall inside the
  window. The clock cells above several units are kept.
- Measure (b) puts a gate on each bank of at least four registers outside the lanes that load on
  an enable, open in the cycles in which the bank changes. This share is a lower bound of the
  enable's, so the saving is an upper bound. Each gate costs one ``sg13g2_sdfrbpq_1`` clock pin
  at its clock's rate. The clock and reset unit and the stop control are left alone, because
  they must run while the root gate is closed.
- Measure (c) does the same for the banks without an enable, whose gate enable must be derived
  (for example the SRAM read data registers' from the read enable a cycle late).

=====================  =====  =========  ==========  =========  ======
Unit                   Banks  Registers  Clock pins  Gate cost  Saving
=====================  =====  =========  ==========  =========  ======
capture reader             3         30        0.14       0.01    0.12
capture                    5         59        0.07       0.01    0.03
search control            12        207        0.97       0.06    0.91
peak merge                24       1529        6.77       0.12    6.65
history                   17        541        2.55       0.08    2.47
scheduler                 16        142        0.68       0.08    0.60
report output              4        244        1.15       0.02    1.13
configuration and AHB      8        190        0.63       0.03    0.60
total                     89       2942       12.96       0.40   12.50
=====================  =====  =========  ==========  =========  ======

In measure (c), 43 banks of 1,141 registers, among them the SRAM read data registers, give
4.63 mW.

====================================  ======  =========
Measure                                   mW  Share (%)
====================================  ======  =========
clock gate per lane (a)                86.46       49.4
gates on enable-loaded banks (b)       12.50        7.1
gates on banks without an enable (c)    4.63        2.6
total                                 103.59       59.2
target                                 34.97       20.0
power after (a) to (c)                 71.28       40.8
====================================  ======  =========

The lane gates alone reach the target twice over. With the lanes' windows open as in the
sustained searches (44.4% of the cycles), measure (a) would still save 67.16 mW, 38% of the
block. The estimate leaves out the gates' own cells and leaf buffers beyond their clock pin, the
enable logic, the change of the trees below the gates and glitch power, which the sign-off's
activity from a run without cell delays does not hold either.

Known risks
-----------

- The pinned south edge carries three asynchronous crossings and the capture write ports.
- The lanes, history banks and peak merge spread north, so the report bus and the one-edge core
  reset release must span the block, and the core reset tree is timed for recovery in one core
  cycle across the die.
- The core root gate drives every core register and 11 SRAM clock pins within 3.0 ns.
- A bank gate sits above its registers in the core tree, so its enable has less of the cycle than
  a register's data. The enable of ``rpt_stored``'s gate depends on ``rpt_ready``, an input with
  3.5 ns of budget. From release 5.0 the bank gates stand at the centre of their registers, up to
  2.4 mm from their enable logic, and are clocked 0.46 to 0.98 ns ahead of their registers at
  the slow corner (0.43 to 1.13 ns in the one-pass tree).
- The spare flip-flops take the core clock net that most core registers use, which is the root
  gate's output only while no gate below it drives more registers.
- The SRAMs block Metal1 to Metal4 and have pins on one edge, so their orientation decides the
  channels.

Clock gating
------------

Release 3.0 takes the power of the budget above with three kinds of gate, all the kit's
``sg13g2_slgcp_1``, the gate with a test enable, and all written in the RTL behind the
``clock_gate`` wrapper:

=============  =====  ===================================  ==========================================
Gate           Count  Registers behind it                  Enable
=============  =====  ===================================  ==========================================
root gate      1      every core register and SRAM         the stop control, test enable ``test_mode``
lane gate      8      a lane's datapath, 1,460 each        a table load, a valid sample, or the drain
                                                           flag, test enable ``scan_en``
bank gate      25     a bank of 17 to 600 in peak merge,   the bank's load enable, test enable
                      search control, report output,       ``scan_en``
                      scheduler and configuration
=============  =====  ===================================  ==========================================

Lanes. Each lane's NCO, rotator, correlator line, squares, metric, peak select and result
registers run on the lane's own gated clock, behind the ``clock_gate`` wrapper in ``lane.sv``. The
gate opens for a table load, for every valid sample of a pass and for the seven cycles in which
the last result leaves the pipeline, which a drain flag on the free clock covers. The fill
counter, the tags, the drain flag and ``result_valid`` stay on the lane's free clock. The enable
is an OR of registered signals, because it must reach the gate ahead of the lane's clock
leaves. Between passes the correlator line, the NCO phase and the result registers hold. What
leaves the lane is unchanged, because every pass begins with a first sample after its table load
and its samples follow each other without a gap; the lane asserts that protocol (verification
chapter, section Release 3.0).

Banks. A bank of at least 16 bits that loads on one enable has its own gate, with that enable
(section Clocks and modes above, and the units manual, section Bank clock gates). Synthesis's own
clock gating is left off: it took only the enables of peak merge and history, since it refuses an
enable from a register whose reset is ORed with ``test_mode``, and the equivalence check found no
proof for the netlist with its gates. The history unit keeps its enables, because its registers
at the east edge, behind gates, became the latest sinks of the tree.

Test. Every gate but the root gate takes ``scan_en`` as test enable, so that all are open in
``shift``, while with ``test_mode`` high and ``scan_en`` low (the scan-clock phase of
``idle_reset``, a capture cycle) they keep their function. A test enable on ``test_mode`` would
load the banks on every ``scan_clk`` edge there.

Trees. The gates are nodes of the ``core_clk`` tree. The floorplan stage traces every gate from
the root muxes and places the root gate in the trunk channel and each lane gate beside it, at
its lane's height, so that the way into each lane lies behind the lane's gate. The placer puts
each bank gate by its enable logic, and the tree stage moves it to the centre of its registers
and builds the tree from its leaves up, with every gate on one trunk cell behind the root gate
(section Clock trees). The tree stage then compares each gate's sinks with the mean of
its domain's gated sinks, delays a subtree that comes early and stops on one beyond 0.15 ns, and
every stage stops on a gate that is neither the root gate nor a lane or bank gate behind it.
Spare flip-flops take the root gate's output, or a root mux's output in the other domains, by
rule, and never a lane's or a bank's gate. Behind the gates the tree is deeper, so two margins
of the scan clock's insertion were given up: the read registers of the core SRAMs arrive with
their SRAM's clock pin rather than 0.05 ns after it, and the core mux takes ``scan_clk``
straight from the pin 60 um away, without a buffer.

Run r25 measured 76.77 mW, where the budget estimated 75.9 mW for the lane gates and the
enable-loaded banks together; the run record compares each measure with its budget. The lanes
saved what the budget gave them, and the banks about as much, without the history unit's.

