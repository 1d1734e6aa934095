r22: release 2.0, the derivative
================================

Release 2.0 keeps the function, ports, pin edges and order and the eleven SRAMs of release 1.1,
and lays the block out again. The watchdog change of release 1.1 is part of ``rtl/`` and
``tb/``, registers that repeated another or held a constant left the RTL (r20), 85 spare-cell
clusters stand on the rows (plan, section Spare cells), the flow's parasitics count the vias as
the sign-off does (r19), the history carry cones sit in fences of their own and the outline is
derived from the placed derivative (r21, plan, section Outline).

The layout was built by ``make`` at 4 threads a tool. Its whole sign-off with ``--record``
renewed ``runs/signoff.csv`` and gave ``SIGNOFF PASS ortler_nbm: 29 passed`` in 12.3 minutes
(``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` have nothing to judge). The
clean checkout of the release commit is below.

Cells and area
--------------

========================================  ==============  ==============  ==============
Figure                                    r09 kept        Release 1.1     Release 2.0
========================================  ==============  ==============  ==============
synthesized cells                         123,551         123,657         120,373
synthesized cell area (um2)               1,866,128       1,867,008       1,829,991
registers compared by the sign-off        --              16,779          16,347
placed cells                              --              140,861         138,983
of them spare cells                       --              0               1,870
cell area at sign-off (um2)               --              2,257,518       2,239,436
of it spare cells (um2)                   --              0               27,760
die (um)                                  --              3,100 x 1,950   3,104 x 1,945
die area (mm2)                            --              6.045           6.037
utilization                               --              62.4%           62.2%
========================================  ==============  ==============  ==============

Without its spares the layout has 3,748 cells and 45,842 um2 (2.0%) less than release 1.1, with
them 1,878 cells and 18,082 um2 (0.8%) less.
Synthesis keeps the 749 copies of the lane registers, one a lane, because sharing them missed
setup after the tree in three of four trials (r20). The lanes hold most of the cells and barely
shrink, so the fullest lane fence sets the die (plan, section Outline): its fence at 79.5% with
its spare cells gives 3,104 x 1,945 um at 62.2% overall, where the 62% of the requirements
would need a die of 3,109 x 1,943 um whose fences the fullest lane would fill to 79.8%.

Against release 1.1
-------------------

Sign-off figures of release 1.1 (r17, the ECO layout) and of release 2.0, slow corner unless
stated. Insertion, skew and clock-pin slew come from ``make clock-check`` on the sign-off's
parasitics of each layout; the rest from the sign-off's ``report.json``.

=============================================  ===================  ===================
Figure                                         Release 1.1          Release 2.0
=============================================  ===================  ===================
setup slack, func, slow / typ / fast (ns)      +0.273 / 2.323 /     +0.240 / 2.410 /
                                               2.934                3.002
hold slack, func, fast / typ / slow (ns)       +0.065 / 0.155 /     +0.080 / 0.153 /
                                               0.270                0.235
recovery, slow / fast (ns)                     +2.480 / +5.594      +1.545 / +5.207
removal, slow / fast (ns)                      +0.723 / +0.216      +0.557 / +0.195
core_clk insertion, slow / typ / fast (ns)     2.207 / 1.435 /      1.882 / 1.240 /
                                               0.999                0.890
core_clk skew, slow / typ / fast (ns)          0.267 / 0.201 /      0.239 / 0.164 /
                                               0.162                0.148
smp_clk insertion / skew, slow (ns)            1.171 / 0.192        1.076 / 0.145
fab_clk insertion / skew, slow (ns)            0.748 / 0.012        0.742 / 0.015
scan_clk insertion / skew, shift, slow (ns)    2.508 / 0.267        2.072 / 0.243
port registers from the mean arrival,          0.032 / 0.064 /      0.026 / 0.008 /
core / sample / fabric, slow (ns)              0.005                0.009
clock-pin slew, typ (ps)                       71 (an SRAM pin)     53
power (mW)                                     175.0                174.9
of it clock power (mW)                         29.2                 30.2
wire length (m)                                8.223                8.104
vias                                           1,061,069            1,026,633
static IR drop                                 0.11% (1.32 mV)      0.10% (1.18 mV)
router and DRC deck violations, LVS            0, 0, clean          0, 0, clean
global route, tracks over the adjusted         1,693 / 3,516 (r12)  0 / 870
capacity, hist_mem2/hist_mem1 mouth / die
``make ci`` in a clean clone (min)             23.8 (with the ECO)  15.4
``make signoff`` in a clean clone (min)        42.1 (two layouts)   19.5 (one layout)
release bars (min)                             17.2                 12.3
=============================================  ===================  ===================

Worse, and why:

- Setup at the slow corner is 32 ps below release 1.1. The worst path is the read of
  ``u_peak_merge.u_peak_mem1`` into its ``rdata`` register: the SRAM's clock pin and the
  register part early in the tree, so the 5% derate of the clock paths below that point counts
  against the read (the SRAM's clock pin 1.78 ns late, the register's 1.61 ns early). The route
  stage's estimate of the same layout gave +0.235 ns, and the first candidate of this release,
  whose RTL differed only in the names of the correlator's difference line, gave +0.270 ns at
  sign-off. The spread between two builds of the same function is of the size of the loss.
- Recovery at the slow corner is 0.94 ns smaller. The block reset (``u_clock_reset.block_reg_n``,
  south of the lanes at x = 2,017 um) now reaches the scheduler's ``tune_freq`` registers by the
  west-edge pins through a chain of about 30 repeaters (5.3 ns). Release 1.1's worst recovery
  path ended in the capture reader. The new path was read, its cause in the placement not traced.
  It keeps 1.545 ns inside the core period.
- Removal at the fast corner is 21 ps smaller, at the same kind of reset synchronizer end.
- The fabric port registers spread 4 ps more, inside a limit of 0.6 ns.
- Clock power rose by 1.1 mW: the 255 spare flip-flops are sinks of the trees and the core tree
  has more cells (3,041 against 2,959 clock-tree cells).

Spare cells
-----------

The floorplan check counts 85 clusters, 1,870 cells and 27,760 um2 (1.29% of the other cells'
area): 3 to 6 clusters in each lane, 9 in the history, 10 in the peak merge and one each in the
scheduler, the capture side (flip-flops on ``smp_clk``) and the AHB and configuration side
(``fab_clk``). Every point of the rows lies within 191.3 um of a cluster. Every spare flip-flop
sits on a leaf of its domain's tree; the clock check on the sign-off's parasitics counts them
among the sinks. The check fails on the committed case that lacks lane 5's clusters.

Parasitics
----------

On this layout the route stage's SPEF and the sign-off's agree in resistance within 0.4%. The
flow has 6.9% more capacitance on the clock nets and 1.6% more over all nets, from the router's
pin access shapes (r19). Flow minus sign-off, in ps (``make parasitics-check``, report only):

======  ===================  ==============  ====  ============  =============  ====
Corner  Clock-pin arrival    core insertion  Skew  Setup func    Setup shift    Hold
======  ===================  ==============  ====  ============  =============  ====
slow    0 to +12             +6              +2    -5.8          -32.7          +2.8
typ     -1 to +7             +4              +1    -12.8         -18.2          +5.0
fast    -1 to +6             +1              0     -8.0          -9.7           +2.0
======  ===================  ==============  ====  ============  =============  ====

Every clock sink is within 12 ps, hold within 5 ps and functional setup within 13 ps. The shift
mode's setup, whose slack is over 25 ns, differs by up to 33 ps. The aim of 10 ps is met at the
fast corner only; the rest is the capacitance of the pin access shapes.

Clean checkout
--------------

Release 2.0 is commit d3cd868. Two clean clones of it, each with an empty ``build/`` and an
empty ``HOME``, ran the steps below at 4 threads a tool, the first two side by side on the
machine's 15 cores:

================================================  ==========  =========================================
Step                                              Time        Result
================================================  ==========  =========================================
``make ci`` through ``.ci/run``                   15.4 min    passed
``make signoff``: synthesis and flow to GDS, own  19.5 min    ``SIGNOFF PASS ortler_nbm: 30 passed``
checks, feed points, sign-off, clock check on
its parasitics
``make signoff-release`` (release bars)           12.3 min    ``SIGNOFF PASS ortler_nbm: 30 passed``
``make signoff-extra`` (the kit's extra DRC       43.5 min    ``SIGNOFF PASS ortler_nbm: 30 passed``;
rules)                                                        862 rules, every marker database empty
================================================  ==========  =========================================

Both clean builds gave the same DEF byte for byte as the development build that was signed off
with ``--record``, so the record check passed (16 items), and ``make power-sources`` wrote the
committed feed points unchanged. The own checks passed: scan shift through the 16 chains (2,348
shifts), no unknown control output after reset on the RTL and the routed netlist, the clock
check on the flow's SPEF and on the sign-off's parasitics, no TopMetal2 shape, and the capture
latency (62.45 ns against 87.24 ns). In CI the equivalence of the routed netlist with the RTL
ended ``Verdict: EQUIVALENT``, the edge-loss check failed the release 1.0 limit as it must
(``PASS edge loss: 4 captures kept after a single lost edge``), the floorplan check passed
with its spare count, and the gate after placement read ``ok    place_setup_core_clk 0.297 ns``.

Excerpt of the sign-off in the clean clone::

    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: ... die_area_um2=6.0373e+06 ... cell_area_um2=2.2394e+06 ... setup_slack_ns=0.24048 hold_slack_ns=0.079512 ...
    SIGNOFF PASS ortler_nbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first whole sign-off of a release candidate failed ``rtl``: 328 registers of the
correlator's difference line, declared with bits 12 to 1, were paired with the netlist's bits
one place off. The line is now indexed from 0 (commit fc3563a), and the layout was built again.

After that renaming the release's synthesized netlist (the same bytes in every build above) was
proved equal to the release 1.1 RTL once more, with r20's commands and ``-o`` on the netlist,
so that make does not synthesize the overridden RTL list into ``build/synth``::

    make -o build/synth/ortler_nbm.v equiv EQUIV_NETLIST=build/synth/ortler_nbm.v \
        RTL_LIST=$(realpath build/rtl_release11/files_abs.f) EQUIV_DIR=build/equiv-release11
    Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one) ...

It took 2.6 minutes. A first attempt without ``-o`` began to synthesize the release 1.1 RTL into
``build/synth`` and was stopped.

Not run or not met
------------------

- Density was not checked, since the block adds no fill layers.
- The setup margin at the slow corner is below release 1.1's (above).
- The flow's SPEF misses the 10 ps aim at the slow and typical corners (above).
- Mutants 99 and 111 are new survivors of the control set, on registers that this release
  merged or narrowed: the capture's status word, which now loads only its live fields, and the
  search control's table write data, now one register for both tables. Why no run sees them
  was not worked out in full. The bench is locked for this release, so no test was added; both
  are listed in the verification chapter.
- No metal-only change was made on the spares. A trial on a placed layout of the spare
  cells' first version rewired one spare NAND input and passed the frozen check with
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers``,
  ``clock_tree`` and ``logic`` kept.
