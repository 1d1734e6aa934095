r27: release 4.1, one layout for 128 to 160 MHz
===============================================

Release 4.1 makes the release 4.0 layout correct for every ``core_clk`` from 128 MHz
(7.8125 ns) to 160 MHz (6.25 ns), with ``smp_clk`` at 30.72 MHz and ``fab_clk`` at 50 MHz, as a
metal-only change on its spare cells. The figures below come from the development build of
commit 4488892 (``make eco`` and ``make signoff-eco`` with ``--record``), whose ECO DEF a clean
clone of the same commit wrote byte for byte, and from the runs named with them. The clean
checkout's runs are at the end.

Counts before and after
-----------------------

The reset and clock-stop specification (section Counts against other clocks) derives every
count of core cycles against another clock at 128, 160 and 184.3 MHz with every synchronizer on
its way resolving late, before any RTL change. Its main rows, margin in ns (a negative margin
fails):

==================================  =========================  =========================
Count                               Release 4.0                Release 4.1
                                    128 / 160 / 184.3 MHz      128 / 160 / 184.3 MHz
==================================  =========================  =========================
watchdog, running clock kept        14.32 / 4.95 / 0.00        6.51 / 4.95 / 0.00
watchdog, single lost edge seen     -5.21 / 8.85 / 16.27       2.60 / 8.85 / 16.27
wake hold (15, then 31 cycles)      -1.88 / -17.50 / -25.74    123.13 / 82.50 / 61.07
AHB answer of a running core        -27.50 / 10.00 / 29.78     11.56 / 41.25 / 56.91
heartbeat still in a sample reset   124.69 / 138.75 / 146.17   132.50 / 138.75 / 146.17
==================================  =========================  =========================

The end of a stop, the block reset overlap, the fabric reset window, ``tune_freq`` and the
capture's last word hold at all three clocks in both releases. The release 4.1 watchdog rows
take the field at 0 at 128 MHz and at 1 at 160 and 184.3 MHz. The worst AHB answer falls from
24 core and 3 fabric cycles (247.50 ns at 128 MHz) to 19 and 3 (208.44 ns) by two measures: the
wake hold of 31 cycles keeps the root gate open between two accesses of a row, and the search
control and the peak merge keep their memory for a waiting software access for four cycles
instead of six. The hold alone would leave 21 and 3 (224.06 ns), 4.06 ns over the 220 ns that
the bridge's timeout leaves (design review, case H4).

The change
----------

``make eco`` synthesizes the patched RTL, dumps release 4.0's routed database, finds 15
signals of the layout by their function, chooses the spares and proves the change, then routes
the changed nets with every other net held, at 4 threads. The change uses 56 spare cells and
rewires 17 cells: the next state of ``core_rdata[9]`` to ``[11]``, the gates before the quiet
count's four registers and the hold's four registers, the withdrawal's gate, the root gate
enable's gate, and four cells of the memory keep, which needed no spare (the search control's
inverter of count bit 2 moves to bit 1 and two inputs swap, and the peak merge's compare reads
the XNOR of count bits 0 and 1 from its adder).

=========  =====  ===================================================================
Cell       Used   Clusters
=========  =====  ===================================================================
nand2_1    20     61 (3), 56 (3), 55 (3), 51 (3), 52 (2), 36 (2), 54 (2), 62, 42
inv_2      12     55 (2), 51 (2), 60 (2), 62, 42, 61, 36, 56, 54
nor2_1     8      55 (3), 60 (2), 61, 56, 54
o21ai_1    4      56, 51, 61, 55
a21oi_1    4      61, 55, 56, 60
dfrbp_1    4      56, 51, 61, 60
xnor2_1    2      55, 61
buf_2      1      36
mux2_1     1      55
=========  =====  ===================================================================

The 56 cells come from ten clusters: 55 (12), 61 (9), 56 (8), 51 (7), 60 (6), 36 and 54 (4
each), 42, 52 and 62 (2 each). Each cell lies 3.4 to 442.2 um from the centre of the pins that
it connects (median 143.1 um), and 19 lie more than 200 um from it, because the configuration
registers, the scheduler and the stop control that they join lie that far apart. Candidates
were refused 118 times for a Metal1 or Metal2 shape of another net over a pin, and the new
connections span 19,122 um of half perimeters.

The four flip-flops and their distance from the centre of their pins:

====================  =====================================  ========  =====================
Spare                 Register                               Distance  Clock
====================  =====================================  ========  =====================
``spare_56_flop0``    ``u_config_regs.watchdog_extra[0]``    104.9 um  root gate, 11 buffers
``spare_51_flop2``    ``u_config_regs.watchdog_extra[1]``    239.7 um  root gate, 11 buffers
``spare_61_flop0``    ``u_config_regs.watchdog_extra[2]``    108.6 um  root gate, 11 buffers
``spare_60_flop2``    ``u_stop_control.hold_high``            3.4 um    root gate, 11 buffers
====================  =====================================  ========  =====================

The ``CTRL`` bank's registers are also clocked from the root gate through 11 buffers. Each
flip-flop resets from the nearest net of the block reset with room (``net11953``, ``net12011``,
``net20047``, ``net12026``). The hold's fifth bit is clocked behind the root gate, which the
reset and clock-stop specification requires (section Release 4.1).

The stage proves the result against the patched synthesis: random patterns on 36,131 register
inputs and outputs, then a proof of the next state of 2,600 registers and one clock gate enable
(``u_search_control.u_sw_gate``) that the changed gates reach, and that each of the 20 rewired
registers differs from release 4.0. ``nets_rerouted`` is 127: 60 new nets and 67 that gain or
lose a pin. With 138,817 nets held, the router reached every pin, released no net, and left 0
router and 0 antenna violations; no routed net is in pieces.

The ECO configuration's frozen check keeps ports, netlist, pins and their order, outline,
placement, base layers and clock tree against release 4.0's routed DEF, excepting the 56 spares
and the 17 rewired cells::

    PASS  frozen       9 of 9 items passed
            note: netlist: frozen.except allows 73 changes
    PASS  goals        10 of 10 items passed

with cells added, removed, resized and moved all 0 and ``nets_rerouted`` 127, the goals' bound.
The spare count of the ECO layout was checked again (``make eco-checks``): 56 of the 1,870 spares
are used, 1,814 stay free in 85 clusters, every unused spare keeps its inputs on ties and its
outputs open, and every point of the rows lies within 190.0 um of a cluster with free cells
(41,925 points on a 10 um grid).

New paths and clocks
--------------------

Worst slack of the paths through the 56 spares and the 17 rewired cells on the sign-off's
parasitics (``make eco-paths``):

=====================================  =========  =========  =========
Paths                                  func slow  func typ   func fast
=====================================  =========  =========  =========
setup, worst of the spares (ns)        +0.241     +2.664     +3.903
hold, worst of the spares (ns)         +0.313     +0.177     +0.102
setup, worst of the rewired cells      +0.303     +2.740     +4.022
hold, worst of the rewired cells       +0.655     +0.411     +0.237
setup, the memory keep's four cells    +1.212     +3.144     +4.195
hold, the memory keep's four cells     +0.821     +0.496     +0.306
=====================================  =========  =========  =========

The worst new setup path runs through ``spare_42_nand2`` into ``core_rdata[9]``, and the worst
new hold path through ``spare_56_oai0`` into ``spare_56_flop0``. In ``shift`` the setup slacks
are above 33 ns and the hold slacks those of ``func``. The block's worst paths stay release
4.0's.

Clock arrival of the new flip-flops against the 116 registers of ``config_regs`` on the
sign-off's parasitics (``make clock-check`` with ``CLOCK_NEIGHBOURS``), in ``func``:

===============  ==============  ==============  ==============  ==============  ================
Corner           flop0 (56)      flop2 (51)      flop0 (61)      flop2 (60)      ``config_regs``
===============  ==============  ==============  ==============  ==============  ================
slow (ns)        2.478           2.511           2.476           2.488           2.418 to 2.570
skew to them     -0.092/+0.060   -0.059/+0.092   -0.094/+0.057   -0.081/+0.070
typical (ns)     1.583           1.617           1.591           1.596           1.553 to 1.650
skew to them     -0.067/+0.030   -0.033/+0.064   -0.059/+0.038   -0.054/+0.043
fast (ns)        1.073           1.103           1.085           1.086           1.058 to 1.121
skew to them     -0.049/+0.015   -0.018/+0.046   -0.036/+0.028   -0.036/+0.028
===============  ==============  ==============  ==============  ==============  ================

Against release 4.0
-------------------

The whole sign-off of the ECO configuration with ``--record`` (``make signoff-eco``, 41 minutes,
beside another build)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        18 of 18 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  frozen       9 of 9 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ortler_nbm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of the release 4.0 sign-off (r26) and of release 4.1:

==========================================  =========================  =========================
Figure                                      Release 4.0                Release 4.1
==========================================  =========================  =========================
setup slack, func, slow / typ / fast (ns)   +0.0907                    +0.0906 / 1.373 / 1.773
hold slack, worst of every mode and corner  +0.0947                    +0.0959 (fast)
core_clk insertion, slow / typ / fast (ns)  2.567 / 1.648 / 1.134      2.571 / 1.651 / 1.134
core_clk skew, slow / typ (ns)              0.296 / 0.183              0.301 / 0.185
scan_clk insertion, slow (ns)               2.609                      2.613
clock-pin slew, typical (ps)                52                         52
wire length (um)                            8,039,640                  8,056,603
power (mW)                                  87.66                      87.69
IR drop                                     0.110% (1.32 mV)           0.110% (1.32 mV)
placed cells, cell area (um2)               139,577, 2,273,276         the same
synthesized cells                           119,343                    119,566 (patched RTL)
timed endpoints                             69,060                     69,072
mutants caught, all / control               90.0% / 80%                90.0% / 75%
lines, branches                             99.6%, 98.9%               99.61%, 98.95%
router violations, DRC, LVS                 0, 0, clean                0, 0, clean
==========================================  =========================  =========================

The synthesized count is that of the patched RTL, against which the sign-off's ``equiv`` check
compares the ECO netlist. The mutant draw runs on the patched RTL. Its survivors are 0, 12 and
28 (all) and 90, 94, 97, 100 and 109 (control). Mutant 97 (``sw_hold`` of the peak merge held
at 0) is new; the simulator's run of the bench and ``make eco-mutant-survivors`` kill it, and
the sign-off's own bench, which counts no RTL assertion, does not (verification chapter, section
Release 4.1). The workload power, 87.69 mW, stays within the goal of 139.896 mW.

Timing at 128 MHz
-----------------

``make timing-range`` timed the ECO layout on the parasitics of its sign-off at 6.25 and
7.8125 ns, in both modes at every corner, with the constraints' core period taken from
``core_period`` (``flow/timing_range.tcl``, ``flow/timing_range.py``). Worst slack in ns, ``func``:

==================  ============  ============  ============  ============  ============  ============
Check               slow 6.25     slow 7.8125   typ 6.25      typ 7.8125    fast 6.25     fast 7.8125
==================  ============  ============  ============  ============  ============  ============
setup               +0.091        +1.653        +1.374        +2.936        +1.773        +3.335
hold                +0.291        +0.291        +0.174        +0.174        +0.096        +0.096
recovery            +1.594        +3.157        +3.332        +4.894        +4.275        +5.838
removal             +0.575        +0.575        +0.326        +0.326        +0.196        +0.196
root gate setup     +1.357        +2.919        +3.208        +4.770        +4.227        +5.789
lane gate setup     +1.353        +2.915        +3.245        +4.808        +4.290        +5.853
bank gate setup     +1.013        +2.575        +1.574        +3.136        +1.900        +3.463
gate hold, worst    +0.859        +0.859        +0.511        +0.511        +0.315        +0.315
==================  ============  ============  ============  ============  ============  ============

Every setup-type slack grows by the 1.5625 ns of the longer period and every hold-type slack
stays, so the 128 MHz configuration needs nothing that 6.25 ns does not give. In ``shift`` the
period of ``scan_clk`` does not change and the slacks are the same at both (setup +25.295 ns,
hold +0.096 ns). The 6.25 ns setup, hold, recovery and removal slacks agree with the sign-off's
report within 0.001 ns. The worst setup path at 7.8125 ns is still the one-cycle read of
``hist_mem1``. The twelve output port slacks differ from the sign-off's by -0.216 to
-0.030 ns, since each timer picks the reference register of a port budget on its own; they are
left out of the agreement and listed as open. The four new flip-flops arrive within -0.003 to
+0.037 ns of the ``CTRL`` bank's enable and filter shift registers at every corner (clock
arrival midway between early and late).

Verification
------------

The verification chapter (section Release 4.1) gives each target with its figures. In short:
``make eco-model`` passed 129 tests; ``make eco-unit`` passed its seven benches; ``make
watchdog-margins`` passed at 5.4259 to 7.8125 ns with each period's values and failed exactly
where the bounds predict (value 0 at 5.4259, 5.43 and 6.25 ns, value 1 at 7.8125 ns, value 2
at 6.6 to 7.8125 ns); ``make answer-time-check`` answered the worst table read at 128 MHz
197.17 ns after its address phase (22.83 ns left) and failed on release 4.0's stop control, a
table answer three cycles late and a fabric timeout one cycle late; ``make eco-bench-sim``
passed 12 of 12 runs at 7.8125 ns with ``WATCHDOG`` 0 and at 6.25 ns with 1; ``make
eco-bench-release`` failed the patched bench on release 4.0's RTL on REVISION and the field
alone; ``make edge-loss-check`` failed ``stop_restart`` with ``WATCHDOG`` 4 at both clocks, as
it must. ``make eco-gatesim`` ran the same 12 runs at each clock on the ECO netlist and passed 12
of 12 at both, with every ERROR answer within 16 fabric cycles (``make ci`` of commit 76f7fa0).
``make eco-check-tests`` saw the spare-cell stage refuse its seven bad inputs, and ``make
eco-checks`` passed on the ECO layout.

What failed on the way
----------------------

- The rule table found a fourth case after the plan's: with the gate kept open, the bridge's
  own request synchronizer can still resolve late, so the wake hold alone left the worst table
  read at 224.06 ns, 4.06 ns over the timeout at 128 MHz. The memory keep of four cycles was
  added (design review, case H4).
- The first choice of spares put the new watchdog gates far from the quiet count and missed
  setup by 1.04 ns in the stage's own timing. The choice now weighs a flip-flop only on the
  paths that it starts and anneals the weighted wire length.
- The ``CTRL`` write strobe, taken from the decode with a fanout of 24, missed setup by
  0.31 ns; the change takes it through an inverter of its own.
- The first whole sign-off of the change found its new mux after ``core_rdata[10]``'s memory
  answer the block's worst setup path, +0.064 ns against release 4.0's +0.091 ns, 400 um from
  the register. Bits 9 to 11 now pass the old next state through NAND gates weighted eight
  times, and the worst new path is +0.241 ns.
- A patch that arrived with an older date than the patched copy left the keep of four cycles
  out of the patched synthesis. The copy now follows a stamp of the patches' checksums.
- The first ``make ci`` of the release stopped every ECO check of its checks lane: both lanes
  wrote the patch stamp and one removed the other's temporary file, and the gate-level bench of
  the ECO netlist started before the ECO stage. Each make now writes a stamp of its own name and
  renames it only on a change, the bench's design files are made before the lanes, and the
  gate-level bench waits for the ECO netlist.
- In the same first ``make ci``, the proof of the routed release 4.0 netlist against the RTL, in
  one job with the synthesis hints, ended without an answer after its 1,800 seconds
  (``INCONCLUSIVE: budget-exhausted``, 550 compare points of lane 0's rotator products and
  correlator sums open), and in the next run it was still searching after 16 minutes when the
  run was stopped. The hints end at the synthesized
  netlist, and the layout's buffers and resized cells leave their last link open. The routed and
  the ECO netlists are now proved in two proofs each, the synthesized netlist against the RTL
  (39 and 38 seconds) and the routed netlist against the synthesized one (7 and 10 seconds);
  ``make equiv-check-tests`` sees the second find a NAND gate made a NOR gate (90 seconds).
- The same run started the sign-off's bench of the patched copy 18 minutes late: renewing the
  patch stamp took a job slot, and the goal behind it waited for a free one. The lanes now take
  the stamp that ``make ci`` made before them.

Clean checkout
--------------

A clean clone of commit 81174a8, with an empty ``build/`` and ``HOME``, ran ``make signoff``
(85.0 minutes), ``make signoff-release`` (30.9 minutes) and ``make handoff`` (1.7 minutes)::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ortler_nbm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ortler_nbm-eco: 31 passed; not applicable: rebuilt, levels, faults   (release bars)

The own checks passed on both layouts, both records lay within their bounds, and both DEFs came
out byte for byte as in the development build (release 4.0 md5 a7780010, ECO 9cd77f63). The
sign-off found no lock to compare in ``make signoff``'s two runs of that clone and compared it
at the release bars (``lock 2 of 2 items passed``). The hand-off read-back passed and
``RELEASE`` names release 4.1, REVISION 0x0000_0401 and ``core_clk`` 6.25 ns. ``make signoff``
stopped in its last step, ``make timing-range``, on the list of spare flip-flops, which held
newlines inside a quoted shell word; commit 12578b4 mends that recipe line, and ``make
timing-range`` then passed in the same build in 53 seconds with the figures above, equal to those
of the development build.

``make ci`` passed through ``.ci/run`` in clean clones with an empty ``HOME`` on 15 cores:

=========  =========  ===========  ===========  =================================================
Commit     make ci    layout lane  checks lane  What changed
=========  =========  ===========  ===========  =================================================
76f7fa0    31.4 min   31.2 min     20.0 min     two-proof equivalence; gate-level benches one
                                                run after another; the release sign-off started
                                                beside it for its last 9 minutes
0410b5d    24.98 min  24.8 min     18.6 min     gate-level benches three runs at a time; the
                                                layout lane at three jobs
e795142    21.9 min   21.7 min     18.8 min     the layout lane at four jobs, hand-off views
                                                first after the ECO stage
=========  =========  ===========  ===========  =================================================

Release 4.0's ``make ci`` took 29.6 minutes (r26), and this release adds the ECO stage, its
checks, the equivalence of the ECO netlist and the bench at two clocks on the patched RTL and
the ECO netlist. ``build/ci/times.txt`` lists ``netlist-equiv`` and ``bench-sim`` as failed in
each run: they are the inner runs that ``make equiv-check-tests`` and ``make eco-bench-release``
require to fail.

Not run or not met
------------------

- The four new flip-flops are in no scan chain, as in release 2.1.
- The frozen check's ``except`` list and the spare choice belong to this build of release 4.0;
  a release 4.0 layout built otherwise would need the stage run again.
- The answer-time bench reached row spacings of 12 to 13 cycles at 128 MHz, within release
  4.0's hold, so the need for the wake hold and the memory keep rests on the derived counts.
  The wake hold's blocked-edge and stale-bit cases are argued in the specification and not
  simulated at the top level.
- The kit's extra DRC rules were not run on the ECO layout.
- Density is not checked.
