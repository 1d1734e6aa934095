r25: release 3.0, fine clock gating
===================================

Release 3.0 gates the clock of each lane's datapath and of 25 register banks outside the lanes,
with the function, ports, pin order, SRAMs and outline of release 2.1, laid out again from the
gated netlist (plan, sections Power budget and Clock gating). The lane gates and the bank gates
have records of their own (r25, the lane gate and its checks; r25, clock gates of the register
banks). The figures below come from the sign-off of commit ac673cc's layout, which ``make
signoff`` rebuilt in a clean checkout (releases document, section Release 3.0), and from ``make
power-budget`` on both sign-offs.

The clean checkout's sign-off, ``make signoff`` (18.4 minutes) and ``make signoff-release``
(13.2 minutes, the release bars)::

    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS ortler_nbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power
-----

The sign-off's power check, on the bench's ``workload`` run at the typical corner in mode
``func``, with the same settings as release 2.1:

=========================  =============  =============  ========
Figure (mW)                Release 2.1    Release 3.0    Change
=========================  =============  =============  ========
total                      174.870        76.767         -56.1%
clock network              30.231         16.177         -46.5%
sequential                 107.367        43.160         -59.8%
combinational              34.241         14.399         -57.9%
SRAMs                      3.031          3.031          0
leakage                    0.031          0.031          0
=========================  =============  =============  ========

The goal of at most 139.896 mW in ``signoff/ortler_nbm.toml`` is met with 63 mW to spare.

By kind and by unit, from the same table for both releases (``flow/power_budget.py``):

=====================  ============  ============     ==========================  ============  ============
Kind                   2.1 (mW)      3.0 (mW)         Unit                        2.1 (mW)      3.0 (mW)
=====================  ============  ============     ==========================  ============  ============
clock tree             30.21         16.08            8 lanes                     118.99        45.10
clock gates, muxes     0.02          0.09             peak merge                  8.44          1.61
register clock pins    78.47         29.36            history                     5.21          5.21
register data          28.88         13.79            search control              1.92          1.05
logic                  34.23         14.38            report output               1.46          0.04
SRAM                   3.03          3.03             scheduler                   1.11          0.47
leakage                0.03          0.03             core tree behind the gates  29.49         15.45
=====================  ============  ============     ==========================  ============  ============

Against the budget of the plan:

==================================  ===========  =============================================
Measure                             Budget (mW)  Measured (mW)
==================================  ===========  =============================================
(a) a gate per lane                 86.46        86.6: the lanes' cells 73.9 and the lanes'
                                                 clock subtrees 12.7 (20.3 to 7.6)
(b) gates on enable-loaded banks    12.50        13.0: peak merge 9.1, report output 1.8,
                                                 search control 0.8, scheduler 0.7 and the
                                                 configuration registers 0.5, with their trees;
                                                 history, in the budget with 2.47, is not gated
(c) banks without an enable         4.63         not done
==================================  ===========  =============================================

The lanes now draw power only in their windows: their register clock pins fell from 57.44 to
17.83 mW. The core tree behind the gates fell from 29.49 to 15.45 mW, since the lanes' and the
banks' subtrees stop with their gates.

Clock trees
-----------

34 gates are nodes of the ``core_clk`` tree: the root gate, 8 lane gates (1,460 registers each)
and 25 bank gates of 17 to 600 registers. The floorplan stage finds them by tracing from the root
muxes, places the root gate and the lane gates in the trunk channel and leaves the bank gates to
the placer. The tree stage reports every gate's subtree against its domain's gated mean, and no
gate needed delay cells. On the sign-off's parasitics (``make clock-check``):

=============================  ===========  ===========  ======
Figure (slow corner)           Release 2.1  Release 3.0  Limit
=============================  ===========  ===========  ======
core insertion                 1.882 ns     2.472 ns     3.0
core skew, gated and free      0.239 ns     0.278 ns     0.6
scan insertion, shift          2.072 ns     2.545 ns     2.7
sinks behind gates             not counted  16,209       all timed
=============================  ===========  ===========  ======

Worst slack into the gates' enables on the sign-off's parasitics (``make gate-paths``), in ns,
setup / hold:

=====  ===============  ===============  ===============
Gate   Slow             Typical          Fast
=====  ===============  ===============  ===============
root   +4.282 / +2.847  +5.526 / +1.740  +6.205 / +1.150
lane   +1.402 / +1.436  +3.840 / +0.879  +5.218 / +0.568
bank   +1.994 / +0.987  +2.806 / +0.606  +3.262 / +0.364
=====  ===============  ===============  ===============

The lane enables start at the search control's table loads and the capture reader's
``smp_valid`` and cross the die to the trunk channel; the bank enables start in their units, and
the output gate of ``report_out`` at ``rpt_ready``.

The flow's extraction against the sign-off's (``make parasitics-check``, reported only) is
among the open items of the releases document.

Sign-off figures
----------------

=================================  ======================  ======================
Figure                             Release 2.1 (r24)       Release 3.0
=================================  ======================  ======================
setup, func, slow                  +0.240 ns               +0.265 ns
hold, fast                         +0.080 ns               +0.059 ns
recovery, slow                     +1.545 ns               +3.146 ns
removal, fast                      +0.195 ns               +0.222 ns
port spread, core, slow            0.026 ns                0.073 ns
mean core arrival at the ports     1.711 ns                2.303 ns
search, worst of the workload      2,159 cycles            2,159 cycles
synthesized cells                  120,512                 115,475
registers                          16,348                  16,354
placed cells                       138,983                 136,150
cell area, utilization             2,239,436 um2, 62.2%    2,234,874 um2, 62.1%
wire, vias                         8.109 m, 1,026,808      8.070 m, 1,008,217
static drop                        0.098% (1.18 mV)        0.091% (1.09 mV)
line, branch coverage              99.6%, 99.1%            99.6%, 99.0%
mutants, all and control           96.7%, 85%              96.7%, 85%
router and DRC violations, LVS     0, 0, clean             0, 0, clean
=================================  ======================  ======================

Setup is bound by the read of ``u_cap_mem1`` into its read register. The lanes' drain flags add
eight registers. Synthesis gives 5,037 cells fewer, since a gate stands for the enable
multiplexers of its bank.

What failed on the way
----------------------

- Synthesis's own gating put 186 gates of up to 8 registers into peak merge and history, and the
  first gated layout drew 81.86 mW with SIGNOFF PASS. The equivalence check found no proof for
  those gates, in any job, so the banks got their gates in the RTL, each unit proved against
  release 2.1's (r25, clock gates of the register banks).
- The first placement stopped: the scan enable reached more pins than scan registers, because
  the gates' test pins hang on the same tree. The stage now counts them apart and checks that
  every lane and bank gate is reached.
- With the lane gates at their fence centres the tree came out 0.8 ns deeper than release
  2.1's, and the scan clock's insertion was 2.879 ns against 2.7 on the route stage's extraction.
  The lane gates moved into the trunk channel beside the root gate (2.699 ns), and the read
  registers of the core SRAMs lost their 0.05 ns lead over their SRAM's clock pin (2.650 ns).
- The bank gates in the RTL put the history registers at the east edge last in the tree
  (2.806 ns). History keeps its enables (2.684 ns), and the core mux takes ``scan_clk`` straight
  from its pin 60 um away, without the buffer that added 0.19 ns (2.551 ns).
- The sign-off's extraction read the scan enable net ``net5080`` split in two although the
  router, LVS and the flow's own extraction join it. The route stage routes it again without
  timing (``flow/reroute_nets``); with timing, or with another seed, the router drew the same
  wire again.
- The hand-off check of the shift-mode outputs found the view SDC 0.114 ns off on
  ``scan_out[14]``: behind the gates the reference register of the budgets, a lane register,
  shares only the scan pin with the sample chain, and the mean of early and late that the view
  took for the timer's credit was half the derated spread off. The view now resolves each output
  port to the arrival that the timer gives its reference. References of the ports' own branches,
  tried first, broke the sign-off's rule that the budgets count from the mean arrival.
- The hand-off check missed the outputs' hold paths where inside ends outnumbered them among
  the worst paths; it now searches the outputs apart.
- The placement's estimate of ``core_clk`` is -0.537 ns on a compare chain of peak merge's select
  stages; ``flow/slack_pending`` lists it with its reason, and the repair after the tree closes
  it.
- A new control mutant survived: 95, ``smp_first`` of the capture reader never reset. It is
  proved to change no port by ``make mutant-proofs`` (verification chapter).
