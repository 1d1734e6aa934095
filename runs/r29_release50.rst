r29: release 5.0, release 4.1 laid out anew on its outline
==========================================================

Release 5.0 takes release 4.1's function into the sources and places, clocks and routes the
block again on release 4.1's die and pins, so that the base layers carry what release 4.1
carried in metal. The RTL of commit 6c9d0f0 holds the ``WATCHDOG`` field, the memory keep of
four and a wake hold of 31 counted in five bits on the root clock. ``make release-equiv``
proves its units and its top register for register equal to release 4.1's patched RTL with the
wake hold cut to one free input on both sides (13 proofs, 71 to 134 s), and ``tb/`` equals the
locked bench. Synthesis gave 119,604 cells, 16,465 registers and 1,833,400 um2 at an estimate of
+0.14 ns, against 119,566 cells for release 4.1's patched RTL.

The layout went through three placements and routes. Each was judged at placement and at the
tree stage before it was routed, and the last was signed off from a clean checkout.

Placement
---------

The flow of release 4.1 placed the new netlist at -0.125 ns (slow corner, ideal clocks, 0.23 ns
uncertainty and 5% OCV, before the tree stage's repair) on four reads of ``hist_mem0``, whose
read buffers had been left outside the filter fence. Release 4.0's -3.461 ns on the history
carry preload did not come back with this netlist (+1.244 ns), but it came back exactly when
release 4.0's RTL was placed with the same flow, which gave a failing case to work on.

Saving the layout after each step of the placement stage on that case showed the cause. The
preload path met by +0.164 ns after the electrical repair, and legalization then moved the
shared history control by up to 270 um, since the history stack has no free rows between its
fences and memories. The inverters of size 1 that then drove 0.392 pF at a 2.45 ns slew were the
placer's own buffers (``rebuffer*``), not synthesis cells. Timing-driven global placement drops
2,087 of the 2,104 buffers that synthesis writes and resizes the rest. A synthesis run with a
0.8 ns slew limit, a 0.15 pF load limit, fanout buffering and the weakest inverters and buffers
barred read -3.642 ns on the same path, so the fault was mended in the placement stage:

- buffers join their group before legalization as well as after repair, and the buffer chains
  between a history memory's outputs and its read registers join that filter;
- a first legalization runs before ``repair_design``, so that repair sizes each net for places
  that stay;
- ``repair_design`` keeps slew and load margins (``-slew_margin 60 -cap_margin 30``).

========================================  ==================================  ==================================
Netlist, placer seed                      before                              after
========================================  ==================================  ==================================
release 5.0 RTL, seed 1 (the flow's)      -0.125 ns, 4 ends (``hist_mem``)    +0.073 ns, 0 ends
release 5.0 RTL, seed 2                   -0.489 ns, 7 ends                   -0.087 ns, 1 end
release 5.0 RTL, seed 3                   -0.933 ns, 86 ends (lane metric)    -0.728 ns, 29 ends (lane metric)
release 4.0 RTL, seed 1                   -3.461 ns, 407 ends (preload)       -0.269 ns, 15 ends (preload)
========================================  ==================================  ==================================

The flow's seed meets the release's target of -0.31 ns with margin, and ``flow/slack_pending``
is empty. Seeds 2 and 3 are not the flow's seed and stay listed: seed 3 misses on the lanes'
best-metric compare, 23 cells deep, which neither order changes. The change costs 336 cells and
3,585 um2 at placement, and the routed layout of the first netlist had 915 fewer cells.

Clock trees
-----------

On the first route the project's clock check failed on the scan clock: 2.728 ns of insertion
at the slow corner on the flow's extraction against 2.7 ns. The tree builder had made one tree
over all 16,354 core sinks with the lane and bank gates on its leaves. On the way to the latest
sink, a lane gate 250 um from the root gate was reached through the tree's centre 400 um east,
through 7 cells and 0.97 ns, and the placer had put bank gates beside their enable logic, up to
2.4 mm from their registers. The gate subtrees (1.0 to 1.2 ns) were the critical branches and
everything else was padded to them. The tree stage now builds from the leaves up: each bank gate
moves to the centre of its registers, the subtree behind every gate is built first, the root
gate drives all 33 gates through one trunk cell and its own 2,504 registers through four
regional drivers, and a last pass balances these branches. The root gate to lane gate section
fell from 0.966 to 0.613 ns and the lane gate to sink section from 0.877 to 0.743 ns.

=====================  ========================  ========================  ========================
Slow corner            first route, stock tree   second placement, stock   release 5.0
=====================  ========================  ========================  ========================
``scan_clk`` insertion  2.728 ns (flow), failed   2.508 ns (flow)           2.336 (flow), 2.330 ns
``core_clk`` insertion  2.686 ns                  --                        2.290 (flow), 2.285 ns
core skew               0.387 ns                  --                        0.327 (flow), 0.323 ns
=====================  ========================  ========================  ========================

The last column's second figures are on the sign-off's parasitics. The scan clock keeps
0.370 ns of its 2.7 ns, against 0.087 ns in release 4.1. Release 4.1's four flip-flops arrive
-0.032 to +0.011 ns from the ``CTRL`` bank at the slow corner (``watchdog_extra``) and
+0.055 to +0.089 ns (``hold[4]``, on the ungated clock), -0.022 to +0.051 ns at the typical
corner and -0.016 to +0.041 ns at the fast one, and all four shift in core chains.

Routes
------

=============================  =========  =========  =======  =======  ===========
Layout                         setup      hold       cells    util.    violations
=============================  =========  =========  =======  =======  ===========
first, flow of release 4.1     +0.162 ns  +0.109 ns  141,740  62.4%    0
legalized before repair        +0.131 ns  +0.105 ns  140,825  62.2%    0
release 5.0, tree from leaves  +0.201 ns  +0.102 ns  142,276  62.5%    0
=============================  =========  =========  =======  =======  ===========

Setup is at the slow corner and hold at the fast one, both on the flow's extraction after
routing, and no route left a router or antenna violation, so there was nothing to burn down
after routing. The first layout's whole sign-off (commit 6c9d0f0's RTL, 49 minutes) passed 29
checks and failed only ``record``, because its power of 89.62 mW lay more than 1.75 mW from
release 4.0's recorded 87.66 mW. The record is renewed for each release.

Sign-off
--------

A clean clone of commit f5851ea with an empty ``build/`` and ``HOME`` ran ``make signoff`` with
``--record``. It rebuilt the layout with the DEF of the development build byte for byte (md5
3a0454ea), and the sign-off gave::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_search_cycles=2162 synth_cells=1.196e+05 die_area_um2=6.1082e+06
    cell_area_um2=2.2974e+06 power_mw=87.088 period_ns=6.25 setup_slack_ns=0.20328
    hold_slack_ns=0.098194

with the lock compared, in 67 minutes. ``make signoff-release`` in the same clone then gave
``SIGNOFF PASS ortler_nbm: 30 passed`` (the record included) in 31 minutes, and ``make handoff``
in a second clean clone of the commit wrote and read back the views in 11.3 minutes with
``RELEASE`` naming release 5.0. ``make signoff-extra`` in the first clone gave ``SIGNOFF PASS
ortler_nbm: 30 passed`` in 103 minutes, its DRC with the kit's extra rules clean after 6,147 s,
the longest of its tiles alone for the last 40 minutes. In ``make signoff`` the project's own
checks passed: scan shift (2,364 shifts, 16,465
flip-flops in 16 chains), reset, clock gates, clock trees on the flow's and the sign-off's
parasitics, TopMetal2, capture latency, pins, the hand-off SPEF against the sign-off's
parasitics, the gate enables and the timing at 7.8125 ns.

The worst setup path of each class at 6.25 ns, slow corner, on the sign-off's parasitics:

=========================================  =========  ==============================================================
Class                                      slack      path
=========================================  =========  ==============================================================
SRAM reads                                 +0.203 ns  ``hist_mem1`` A_DOUT[0] to ``u_history.u_hist_mem1.rdata[0]``
table answers into ``config_regs``         +0.677 ns  ``u_config_regs.memory_unit[1]`` to ``core_rdata[31]``
peak merge                                 +0.754 ns  ``sweep_active`` to ``wdata_timing[0][1]``
history                                    +0.785 ns  ``u_history.state[0]`` to ``metric[18]``
lane correlators                           +0.821 ns  ``swap[7]`` to ``partial_q[0][14]`` (lane 3)
report output                              +0.855 ns  ``rpt_ready`` to ``write_pointer[1]``
search control                             +0.966 ns  ``window[3]`` to ``window_limit[9]``
lane results                               +1.003 ns  ``u_search_control.window[3]`` to lane 7's ``result_timing[3]``
capture reader                             +1.363 ns  ``window[8]`` to ``u_capture_reader.index[8]``
=========================================  =========  ==============================================================

With the outline kept, the table answers into ``config_regs`` (+0.241 ns on release 4.1's new
path in r27) and the lanes' results keep release 4.1's lengths. Hold is worst at the fast corner
into ``peak_mem1`` (+0.098 ns), recovery +0.794 ns, removal +0.212 ns, gate enable setup
+1.026 ns (a bank gate, from ``rpt_ready``) and gate hold +0.276 ns.

Timing at both clocks
---------------------

``make timing-range`` timed the layout on the sign-off's parasitics at 6.25 and 7.8125 ns in
both modes at every corner. At 6.25 ns it agreed with the sign-off on 412,470 register endpoint
figures within 0.004 ps and on every port within 0.002 ps, and no port budget took another
reference register than the sign-off's. At 7.8125 ns setup is +1.766 ns, recovery +2.356 ns and
the gate enable setup +2.589 ns, and every hold, removal and gate hold slack is the one at
6.25 ns.

The hand-off SPEF, extracted without the router's pin access patches, read every clock sink
within -6.7 to +8.7 ps of the sign-off's parasitics at the slow corner (func and shift, 33,476
arrivals each), inside the 10 ps aim, where release 4.1's layout had read -11.0 to +6.4 ps
(r28).

Against release 4.1
-------------------

==================================  ================  ================
Figure                              release 4.1       release 5.0
==================================  ================  ================
setup at 6.25 ns, slow              +0.091 ns         +0.203 ns
setup at 7.8125 ns, slow            +1.653 ns         +1.766 ns
hold, fast                          +0.096 ns         +0.098 ns
workload power                      87.69 mW          87.09 mW
core / scan insertion, slow         2.571 / 2.613 ns  2.285 / 2.330 ns
core skew, slow                     0.301 ns          0.323 ns
cell area                           2,273,276 um2     2,297,422 um2
cells placed, spares included       139,577           142,279
utilization                         62.1%             62.5%
static IR drop                      0.110%            0.089%
spare clusters, farthest point      85, 190.0 um      86, 190.0 um
release 4.1's flip-flops in scan    0 of 4            4 of 4
==================================  ================  ================

What failed on the way
----------------------

- The spare-cell stage's refusal test named a hold buffer of the first route, which the next
  route did not have. The test now takes the buffer from the routed layout by its connections.
- ``make control-check`` and ``control-proof`` compared the head with release 3.0's units and
  failed on the keep of four, ``WATCHDOG`` and ``REVISION`` until release 3.0's copy was given
  release 4.1's change.
- ``make slack-check`` passed on a placement report without its clock table. It now fails there.
- The proof of the top against release 4.1 ends without an answer (exit 2), not with a
  difference, on a spoilt stop handshake, because 113 registers of release 4.1 that nothing reads
  stay unpaired in the top. The units' proofs end with exit 1 on their spoilt copies.
- ``make ci`` in a clean clone of commit fa7044b passed in 26.4 minutes while a whole sign-off
  ran beside it, over the 25 minutes aimed at. The layout lane's spare-cell stage waited for a
  job until 20 minutes in. With the layout lane at five jobs and the hand-off views first after
  the route, ``make ci`` passed in a clean clone of commit 66a0174 with an empty ``HOME`` in
  20.3 minutes (layout lane 20.1, checks lane 18.3), while the extra DRC rules of the clean
  checkout's ``make signoff-extra`` took four cores beside it.
- Not run: the wake hold itself is in no proof (the proof against release 4.1 cuts it on both
  sides), and only the answer-time bench covers it; a stop that ends while the hold still runs
  is not simulated.
