r17: watchdog ECO on the release 1.0 database
=============================================

Release 1.0 withdrew a capture grant after eight core cycles without a heartbeat change. A stop
of ``smp_clk`` that removes one rising edge leaves 65.1 ns (8.33 core cycles) between edges,
which the synchronizer can shorten to a seen spacing of seven, so such a capture could be kept
with one sample missing. Release 1.1 lowers the limit to six core cycles (reset and clock-stop
specification, section Watchdog limit; design review case S7). The change is ``eco/rtl.patch``,
one constant of the scheduler. The release RTL and scripts are unchanged, and ``make`` still
rebuilds the release 1.0 database under ``build/pnr``.

The test came first. ``eco/bench.patch`` teaches the receiver to remove one, two or three
rising edges of ``smp_clk`` while its timeline runs on, at random samples and in the first and
last eight samples of a capture, in 12 more episodes of ``stop_restart``. On the release 1.0 RTL
the run fails (``make eco-bench-release``)::

    BENCH FAIL at 1909843.180 ns: edge loss of search 23 (beam 10, 1 rising edge of smp_clk
    removed at sample 296): reported as 001728d90100061f without a new tune

On the patched RTL all twelve runs pass under the sign-off command, with 81 tunes, 40 of them
repeated.

The patch
---------

The patched RTL was synthesized as the release was. ``flow/eco_patch.py`` then compared every
register input, clock gate enable, SRAM input and output of that netlist with the routed
database, by 6,144 random patterns a net with each register seeded by its name. Nine register
inputs changed: ``quiet_cycles[0]``, the four bits of ``buffer_state``, ``withdrawn[1:0]`` and
``arm[1:0]``. Their cones were copied into the database down to the first net whose function the
database already had (35 nets reused), and the gates that lost every load were removed.

==================  =====  ==========================================================
Figure              Count  Contents
==================  =====  ==========================================================
cells added         34     32 gates of the new cones, 2 buffers for the fanout limit
cells removed       25     gates of the old cones that drove nothing afterwards
cells resized       0
cells moved         0      every start cell was locked
nets rerouted       104    34 new, 25 removed, 45 with new or fewer pins
==================  =====  ==========================================================

These counts were derived from the patch before routing and stand as the ECO configuration's
goals, each with its minimum and maximum. The frozen table keeps ports, pins, pin order,
outline, clock tree and placement, with the 25 removed gates as its only exception.

Three runs led to this. The first routed the changed nets with ``detailed_route`` on the routed
database. It closed with 0 violations, but 21 nets outside the patch were rerouted too (123
against 102), since the router moves routed wires to make way, and a dont_touch on every other
net changed nothing. Holding every other net as a special net stopped that, but the router then
found no access to 12 pins of new cells that sat under held Metal1 or Metal2 wires (DRT-0073).
The patch now puts each new cell on the nearest free sites that no wire of those layers crosses,
at most 28 um from the centre of its connections. The third run's whole sign-off failed
electrical: two ``buffer_state`` outputs drove 9 pins against the fanout limit of 8, because the
new gates reused them. A buffer now takes the new loads of such a net, and one old load moves
behind it where the net would still be over.

The new cells lie in the scheduler's area between x = 2254 and 2331 um and y = 571 and 862 um,
at the west side of the mouth between ``hist_mem2`` and ``hist_mem1``. Their nets run mostly
north-south on Metal2 to Metal4 (``runs/figures/r17_eco.png``, drawn by ``make eco-figure`` at commit f1c6e30). The stage took about 100 s, of which
detailed routing 4 s, with 0 router and 0 antenna violations.

Sign-off
--------

``signoff run signoff/ortler_nbm_eco.toml --record`` took 15 minutes::

    PASS  bench        18 of 18 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 25 changes
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  goals        10 of 10 items passed
    figures: cells_added=34 cells_removed=25 cells_resized=0 cells_moved=0 nets_rerouted=104
    SIGNOFF PASS ortler_nbm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence of the ECO netlist with the patched RTL (``make eco-equiv``) ended ``Verdict:
EQUIVALENT`` after 5.9 minutes. Coverage is 99.6% of lines and 99.0% of branches, and the
mutants the same as release 1.0 (30 of 30, control 18 of 20; survivors 90 and 99). The draw
holds no mutant of the watchdog.

Against release 1.0 (r12, r14), from the two sign-off reports:

==========================================  ==============  ==============
Figure                                      Release 1.0     Release 1.1
==========================================  ==============  ==============
setup, func slow                            +0.27252 ns     +0.27252 ns
hold, func fast                             +0.065032 ns    +0.065031 ns
recovery, func slow                         +2.4802 ns      +2.4801 ns
removal, func fast                          +0.21792 ns     +0.21613 ns
removal, func typical                       +0.40119 ns     +0.39798 ns
core skew, slow                             0.267483 ns     0.267381 ns
scan insertion, slow (mean arrival)         2.32352 ns      2.32349 ns
port registers from the mean, core, slow    0.032433 ns     0.032400 ns
static IR drop, VSS                         0.098917%       0.098833%
power, workload                             174.996 mW      175.001 mW
cell area                                   2,257,464 um2   2,257,518 um2
wire length                                 8,222,156 um    8,222,757 um
==========================================  ==============  ==============

The only figure that got worse by more than a picosecond is the removal slack from the block
reset to ``u_scheduler.u_ack_sync``, by 1.8 ps at the fast corner and 3.2 ps at the typical one.
That reset net was not rerouted. Its path runs through the scheduler, where the new wires lie
beside it, and their coupling capacitance slows it slightly. Hold slack is 1 fs lower from the
same kind of coupling.

On the sign-off's own parasitics the clock check gave the same insertion and skew for both
layouts at every corner (core 2.207 ns and 0.267 ns, scan 2.508 ns, at the slow corner), since
the clock trees are unchanged.

Not checked: the bench cannot tell a limit of six from five or seven, because RTL simulation
has no synchronizer that resolves late, so a lost edge is always seen eight or nine cycles
apart there (limits 5 and 7 pass, 4 hangs, 8 and 9 fail). The margin against the synchronizer's
uncertainty rests on the derivation in the specification and the model's
``watchdog_withdraws``. Release 1.0 keeps a capture with one lost edge only in some clock
phases, about two episodes in three.
