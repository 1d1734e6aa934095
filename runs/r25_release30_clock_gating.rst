r25: release 3.0, fine clock gating
===================================

Release 3.0 gates the clock of each lane's datapath and of the register banks outside the lanes
that load on an enable, with the function, ports, pin order, SRAMs and outline of release 2.1,
laid out again from the gated netlist (plan, sections Power budget and Clock gating). The
figures below come from the sign-off of commit fc1c794's layout, which ``make signoff``
rebuilt byte for byte in a clean checkout (see the README), and from ``make power-budget`` on
both sign-offs.

Power
-----

The sign-off's power check, on the bench's ``workload`` run at the typical corner in mode
``func``, with the same settings as release 2.1:

=========================  =============  =============  ========
Figure (mW)                Release 2.1    Release 3.0    Change
=========================  =============  =============  ========
total                      174.870        81.855         -53.2%
clock network              30.231         18.210         -39.8%
sequential                 107.367        46.307         -56.9%
combinational              34.241         14.307         -58.2%
SRAMs                      3.031          3.031          0
leakage                    0.031          0.031          0
=========================  =============  =============  ========

The goal of at most 139.896 mW in ``signoff/ortler_nbm.toml`` is met with 58 mW to spare.

By kind and by unit, from the same table for both releases (``flow/power_budget.py``):

=====================  ============  ============     ==========================  ============  ============
Kind                   2.1 (mW)      3.0 (mW)         Unit                        2.1 (mW)      3.0 (mW)
=====================  ============  ============     ==========================  ============  ============
clock tree             30.21         17.80            8 lanes                     118.99        44.94
clock gates, muxes     0.02          0.41             peak merge                  8.44          4.28
register clock pins    78.47         31.98            history                     5.21          2.46
register data          28.88         14.31            search control              1.92          1.90
logic                  34.23         14.29            scheduler                   1.11          1.10
SRAM                   3.03          3.03             report output               1.46          1.46
leakage                0.03          0.03             core tree behind the gates  29.49         17.54
=====================  ============  ============     ==========================  ============  ============

Against the budget of the plan:

==================================  ===========  =============================================
Measure                             Budget (mW)  Measured (mW)
==================================  ===========  =============================================
(a) a gate per lane                 86.46        87.7: the lanes' cells 74.05 and the lanes'
                                                 clock subtrees 13.7 (20.3 to 6.7)
(b) gates on enable-loaded banks    12.50        6.9: peak merge 4.16 and history 2.75 with
                                                 their trees; the other units' enables are
                                                 narrower than 16 bits, so synthesis gated none
(c) banks without an enable         4.63         not done
==================================  ===========  =============================================

The lanes now draw power only in their windows: their register clock pins fell from 57.44 to
17.41 mW. The rest of the core tree fell from 29.49 to 17.54 mW, since the lanes' subtrees
stop with their gates. Search control, scheduler and report output are unchanged.

Clock trees
-----------

195 gates are nodes of the ``core_clk`` tree: the root gate, 8 lane gates (1,460 registers
each) and 186 bank gates of up to 8 registers (117 in peak merge, 69 in history). The floorplan
stage finds them by tracing from the root muxes, places the root gate and the lane gates in the
trunk channel and leaves the bank gates to the placer. The tree stage reports every gate's
subtree against its domain's gated mean at placement: the lane subtrees came within 0.041 ns of
it and the bank subtrees within 0.059 ns, and no gate needed delay cells. On the sign-off's parasitics (``make clock-check``):

=============================  ===========  ===========  ======
Figure (slow corner)           Release 2.1  Release 3.0  Limit
=============================  ===========  ===========  ======
core insertion                 1.882 ns     2.451 ns     3.0
core skew, gated and free      0.239 ns     0.280 ns     0.6
scan insertion, shift          2.072 ns     2.639 ns     2.7
sinks behind gates             not counted  16,208       all timed
=============================  ===========  ===========  ======

Worst slack into the gates' enables on the sign-off's parasitics (``make gate-paths``), in ns:

=====  ===============  ===============  ===============
Gate   Slow (setup)     Typical          Fast (hold)
=====  ===============  ===============  ===============
root   +4.400 / +2.758  +5.604 / +1.682  +6.260 / +1.105
lane   +2.938 / +1.329  +4.855 / +0.800  +5.895 / +0.511
bank   +2.725 / +0.849  +4.660 / +0.489  +5.739 / +0.294
=====  ===============  ===============  ===============

Each cell gives setup / hold. The lane enables start at the capture reader's ``smp_valid`` and
the lane's own drain flag, the bank enables in history and peak merge registers.

The flow's extraction against the sign-off's (``make parasitics-check``, reported only): clock
nets have 6% more capacitance and the same resistance within 0.3%, so clock sinks arrive up to
15.2 ps later at the slow corner, 9.1 ps at the typical and 5.6 ps at the fast corner, against
12 ps at most on release 2.0's layout. Worst setup differs by 27 ps in shift mode at the slow
corner, with 25.8 ns of slack, and by at most 12 ps elsewhere.

Sign-off figures
----------------

=================================  ======================  ======================
Figure                             Release 2.1 (r24)       Release 3.0
=================================  ======================  ======================
setup, func, slow                  +0.240 ns               +0.166 ns
hold, fast                         +0.080 ns               +0.070 ns
recovery, slow                     +1.545 ns               +2.155 ns
removal, fast                      +0.195 ns               +0.202 ns
port spread, core, slow            0.026 ns                0.021 ns
mean core arrival at the ports     1.711 ns                2.271 ns
search, worst of the workload      2,159 cycles            2,159 cycles
synthesized cells                  120,512                 117,312
registers                          16,348                  16,356
placed cells                       138,983                 137,111
cell area, utilization             2,239,436 um2, 62.2%    2,236,168 um2, 62.1%
wire, vias                         8.109 m, 1,026,808      7.855 m, 1,024,035
static drop                        0.098% (1.18 mV)        0.070% (0.84 mV)
line, branch coverage              99.6%, 99.1%            99.6%, 99.1%
mutants, all and control           96.7%, 85%             96.7%, 85%
router and DRC violations, LVS     0, 0, clean             0, 0, clean
=================================  ======================  ======================

Setup is now bound by the read of ``u_cap_mem3`` into its read register (``B_DOUT[8]``), since
the read registers of the core SRAMs no longer lead their SRAM's clock pin (below). The eight
new registers are the lanes' drain flags. Synthesis gives 3,200 cells fewer, since a gate stands
for the enable multiplexers of up to 8 registers.

What failed on the way
----------------------

- The first placement stopped: the scan enable reached 16,550 pins for 16,356 scan registers,
  because the gates' test pins hang on the same tree. The stage now counts them apart and checks
  that every lane and bank gate is reached.
- With the lane gates at their fence centres the tree came out 0.8 ns deeper than release
  2.1's: six buffer levels stood between the root gate and each lane gate, and the scan clock's
  insertion was 2.879 ns against 2.7 on the route stage's extraction. The lane gates moved into
  the trunk channel beside the root gate, which took it to 2.699 ns, and the whole way into each
  lane now stops with its gate.
- At 2.699 ns the latest sinks were the read registers of the history SRAMs, delayed by the
  0.05 ns lead over their SRAM's clock pin. Without the lead they arrive with the pin, the scan
  clock's insertion is 2.650 ns on the flow's and 2.639 ns on the sign-off's parasitics, and
  setup fell from +0.289 to +0.171 ns on the flow's extraction.
- The first sign-off of the gated layout failed only its record check, on the power, cells and
  wire of release 2.1. The figures were written again by a run with ``--record``.
- A new control mutant survived: 94, ``smp_first`` of the capture reader never reset. It is
  proved harmless by ``make mutant-proofs`` (verification chapter).

Gates on the banks in the source, which would reach enables that synthesis leaves as
multiplexers (search control, scheduler, report output, config registers), were tried and left
out: the target was met without them, and each would have needed its own proof against release
2.1's unit.
