r24: release 2.1, the metal-only change on the spare cells
==========================================================

Release 2.1 makes the change of r23 on the routed release 2.0 database: 20 spare cells are wired
in place of their ties, 4 registers take their next state from them, and no cell is added,
removed, moved or resized (plan, section Metal-only change). ``make eco`` synthesizes the
patched RTL (20 s), dumps the database, chooses the spares and proves the change (10 s), and
routes the 50 changed nets with every other net held (40 s), at 4 threads.

The change
----------

Six signals of the layout were found by their function: the decode of a register access in
the bridge's decode step (complemented, 17 registers), address bits 4 to 2 all high, the STATUS
offset, the CTRL write strobe, and the withdrawal of each buffer's grant (complemented). The
change reads them, five register outputs (address bits 0, 1 and 5, ``write``, write data bit 8)
and the old next states of ``core_rdata[0]``, ``core_rdata[9]``, ``core_rdata[14]`` and
``core_error``, whose inputs it takes over.

=========  =====  =========================================================================
Cell       Used   Clusters
=========  =====  =========================================================================
nand2_1    10     58 (3), 54 (3), 53 (2), 51, 59
nor2_1     4      58 (3), 53
inv_2      4      58 (2), 54 (2)
mux2_1     1      58
dfrbp_1    1      54, clocked from the root gate through the tree like the registers of
                  ``config_regs``
=========  =====  =========================================================================

Of the 20 cells, 9 come from cluster 58, 6 from 54, 3 from 53 and one each from 51 and 59. The
clusters stand between the configuration registers, which spread over 270 x 570 um.
Candidates were refused 35 times for a Metal1 or Metal2 shape of another net over a pin.
The gates' new connections span 6,191 um of half perimeters, and three gates lie more than
200 um from the centre of the pins that they connect, because those pins are that far apart.
The routed wire grew by 5,078 um (0.06%) and 175 vias. The flip-flop's reset comes from the
nearest net of the block reset with room. No logic is left without a load.

``nets_rerouted`` is 50: 20 new nets, the 6 signals and 5 register outputs that gain loads, the
4 old next states, the reset net and 14 tie nets that lose spare inputs. The router reached
every pin with every other net held, so none was released; its first pass left 3 violations,
the second none. Antenna violations: 0.

The frozen check of the sign-off keeps the ports, the netlist, the pins and their order, the
outline, the placement, the base layers and the clock tree, with an ``except`` for the 20 spares
and the 4 registers::

    PASS  frozen       9 of 9 items passed
            note: netlist: frozen.except allows 24 changes
    PASS  goals        9 of 9 items passed

with cells added, removed, resized and moved all 0 and ``nets_rerouted`` 50, the goals' bound.

New paths
---------

Worst slack (ns) of the paths through the spare cells, by endpoint, on the sign-off's
parasitics (``make eco-paths``):

================  =====  =======  =======  =======  ========  ========  ========
Endpoint          Check  func     func     func     shift     shift     shift
                         slow     typ      fast     slow      typ       fast
================  =====  =======  =======  =======  ========  ========  ========
core_error        setup  2.092    4.381    5.627    34.280    36.568    37.814
core_error        hold   1.622    0.938    0.562    1.622     0.938     0.562
core_rdata[0]     setup  1.694    4.119    5.472    33.882    36.306    37.659
core_rdata[0]     hold   1.164    0.676    0.412    1.164     0.676     0.412
core_rdata[9]     setup  0.498    3.509    5.080    32.686    35.697    37.267
core_rdata[9]     hold   1.427    0.828    0.496    1.427     0.828     0.496
core_rdata[14]    setup  0.415    3.353    4.964    32.603    35.541    37.152
core_rdata[14]    hold   1.550    0.874    0.521    1.550     0.874     0.521
WITHDRAWN flop    setup  2.274    4.471    5.657    34.461    36.658    37.845
WITHDRAWN flop    hold   0.867    0.508    0.303    0.867     0.508     0.303
================  =====  =======  =======  =======  ========  ========  ========

The flip-flop's leaf against the 113 registers of ``config_regs`` (clock check on the sign-off's
parasitics):

=========  ===============  ================  ====================
Corner     Flip-flop (ns)   Registers (ns)    Skew to them (ns)
=========  ===============  ================  ====================
slow       1.720            1.684 to 1.737    -0.017 to +0.036
typical    1.136            1.119 to 1.147    -0.011 to +0.017
fast       0.803            0.783 to 0.811    -0.008 to +0.020
=========  ===============  ================  ====================

Against release 2.0
-------------------

The whole sign-off of the ECO configuration with ``--record`` gave ``SIGNOFF PASS
ortler_nbm-eco: 30 passed`` in 13.4 minutes (``rebuilt``, ``levels``, ``faults`` have nothing
to judge, and ``record`` wrote its row). Figures of the release 2.0 sign-off (r22) and of
release 2.1:

=============================================  ===================  ===================
Figure                                         Release 2.0          Release 2.1
=============================================  ===================  ===================
setup slack, func, slow / typ / fast (ns)      +0.2405 / 2.4103 /   +0.2405 / 2.4105 /
                                               3.0015               3.0016
hold slack, func, fast / typ / slow (ns)       +0.0795 / 0.1533 /   the same
                                               0.2354
recovery, slow / fast (ns)                     +1.5452 / +5.2067    the same
removal, slow / fast (ns)                      +0.5572 / +0.1955    the same
output setup, func, slow (ns)                  2.4654               2.4639
core_clk insertion, slow / typ / fast (ns)     1.882 / 1.240 /      the same
                                               0.890
core_clk skew, slow / typ / fast (ns)          0.239 / 0.164 /      the same
                                               0.148
scan_clk insertion, slow (ns)                  2.072                2.072
port registers from the mean arrival, core,    0.0259               0.0260
func slow (ns)
port registers from the mean arrival, scan     0.1463               0.1463
(ns)
wire length (um)                               8,104,393            8,109,471
vias                                           1,026,633            1,026,808
power (mW)                                     174.867              174.870
IR drop                                        0.098% (1.177 mV)    the same
placed cells, cell area (um2)                  138,983, 2,239,436   the same
synthesized cells, registers                   120,373, 16,347      120,512, 16,348
timed endpoints                                68,592               68,595
mutants caught, all / control                  100% / 80%           96.7% / 85%
lines, branches                                99.58%, 99.04%       99.58%, 99.05%
router violations, DRC, LVS                    0, 0, clean          0, 0, clean
=============================================  ===================  ===================

The synthesized count is that of the patched RTL, which the sign-off's ``equiv`` check compares
with the ECO netlist. The new paths keep at least 0.17 ns more than the block's worst path,
which is release 2.0's. The one mutant of the new draw that the bench misses, mutant 3,
is proved equal at the ports (verification chapter, section Release 2.1). The own checks on the
ECO layout passed: scan shift through the 16 chains, no unknown control output after reset on
the patched RTL and the ECO netlist, the clock check on the flow's and the sign-off's
parasitics, the floorplan check of the spares (20 used, every point within 191.5 um of a
cluster with free cells), no TopMetal2 shape, and the capture latency on the patched RTL
(62.45 ns). The equivalence check proved the routed ECO netlist equal to the patched RTL
(``Verdict: EQUIVALENT``).

Clean checkout
--------------

A clean clone of commit 0841fe2, with an empty ``build/`` and ``HOME``, ran ``make signoff`` in
33.8 minutes::

    SIGNOFF PASS ortler_nbm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ortler_nbm-eco: 31 passed; not applicable: rebuilt, levels, faults

with the own checks passing on both layouts and both clock checks on the sign-off's parasitics.
``make signoff-release`` then gave ``SIGNOFF PASS ortler_nbm-eco: 31 passed`` at the release
bars in 14.9 minutes, which leave the kit's extra DRC rules out at this size. ``make ci`` passed
through ``.ci/run`` in another clean clone in 21.0 minutes, with the sign-off running beside it, and proved both routed netlists equal to their RTL (``Verdict: EQUIVALENT``). Both
clones wrote the DEFs of the development build byte for byte (release 2.0 md5 0d81616c, ECO
d4adf3a6).

``make signoff-extra`` ran the whole sign-off of the ECO configuration with the kit's extra DRC
rules on the development build of the same layout (commit d65d272), in 49.1 minutes: ``SIGNOFF
PASS ortler_nbm-eco: 31 passed``, 862 rules, every marker database empty.

What failed on the way
----------------------

- A first comparison of the patched synthesis with the layout under random patterns found no
  changed register at all: the REVISION decode needs 14 address bits at 0 and three at 1 in
  the bridge's decode step, which random patterns almost never give. The stage now proves the
  next state of every register of ``config_regs`` and ``scheduler`` with Z3, and that each
  rewired register changes, and is seen failing on a change that answers an unaligned read of
  REVISION with OKAY, which only the proof finds.
- The first change built the flag with an AOI21 and a mux. Every cluster holds one of each, so
  the gates went to cluster 55, at x = 2,700 um east of the registers, and pulled the flip-flop
  after them: 6,574 um of new connections and six gates beyond 200 um of their place. NAND gates and
  inverters, of which every cluster holds several, gave 5,963 um and the flip-flop in the
  scheduler's cluster.
- The first whole sign-off of the change found its new path into ``core_rdata[9]`` the worst
  setup path of the block, +0.236 ns against release 2.0's +0.240 ns (the flow had +0.308 ns).
  Its two gates sat in cluster 51, 180 um north of the register. Weighting that path's nets four
  times in the choice of spares moved them to cluster 58, and the path to +0.555 ns in the flow
  and +0.498 ns on the sign-off's parasitics.
- An ``except`` that names the spares failed the frozen check without ``netlist`` kept, since
  placement, base layers and clock tree see no change in them (``20 frozen.except names that
  match no change``). The configuration keeps ``netlist`` as well and excepts the spares and the
  four registers that they feed.
- The first clean-checkout runs stopped when the build disk filled with the builds of earlier
  runs; they were removed and both runs repeated.
- The floorplan check on the routed DEF fails the utilization (fill cells), the lane fences (the
  routed DEF has none) and the scan chains (they pass through repair buffers), so the ECO layout
  is checked for macros, pins, layers and spares only; the placed layout keeps the full check.

Not run or not met
------------------

- Density is not checked.
- The spare flip-flop is in no scan chain (verification chapter, section Release 2.1).
