r21: history fences and the derived outline
===========================================

The runs start from commit f943889 (release 1.1 RTL folded in, registers kept, no spare cells)
and go through global route at 4 threads. Detailed routing was not run, so every figure below is
the flow's own estimate at placement, after the tree stage or after global route.

Cause
-----

On the head's placement the worst core path ran from ``u_history.carries[1][0]`` under
``hist_mem2`` through the carry chain of filter 1, which the placer had put in the channel
above ``hist_mem2``, and back to ``u_history.carry[1]`` under it. The last gate drove the return
wire round the west end of the macro::

     1    0.167    1.630    1.236    6.906 v _211043_/Y (sg13g2_nand2b_1)
                   0.276    0.000    7.340 ^ u_history.carry[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                                    -0.166   slack (VIOLATED)

Its ends are about 300 um apart, the placement's estimate takes the wire 960 um round the
macro, and its slew of 1.63 ns stays under the library's limit of 2.5 ns, so electrical repair
leaves it alone. Filter 1's registers were split: the 64 ``carries[1]`` bits lay between
y = 861 and 1,141 um, most of them under ``hist_mem2``. The same layout put 80 scheduler
registers (search numbers, dropped counts), 32 report flags and 16 search metadata registers
into the mouth between ``hist_mem2`` and ``hist_mem1``, beside the full corner of lane 7,
where global routing then lacked 1,328 tracks. The head's estimate (-0.166 ns at one end) is
smaller than the -2.688 ns of run r12, but its path has the same form.

Fix
---

Each history filter is fenced into the pin channel of its own memory: ``history0`` to
``history2``, exclusive regions between the macro halos, 785 x 106 um each. The filter's
state, carries, counts, read and write data and its measurement (timing, frequency, power)
join by name, and the logic between them by connection, as the lanes do. Other logic can no
longer enter the channels, and the history control, the scheduler and the report flags lie
below the stack, where the south-east of the core was empty.

A wire-length limit of 800 um at placement repair was tried on top of the fences and taken out
again. It added 2,530 buffers, and the legalizer moved those on the filters' nets out of the
exclusive fences, so the control wires from ``u_history.shift`` crossed the stack twice and the
estimate fell to -0.447 ns at two ends.

The outline is now derived by ``flow/outline.py`` (plan, section Outline). On this netlist the
62% outline at 1.6:1 would need 6.060 mm2, over the locked 6.05 mm2, and at 6.05 mm2 the
fullest lane would fill its fence to 79.8%, so the fullest lane sets a die of 3,096 x 1,952 um.

Figures
-------

=============================================  ==============  ==============  ==============
Figure                                         Head            Fences          Fences and
                                                                               derived outline
=============================================  ==============  ==============  ==============
die (um)                                       3,100 x 1,950   3,100 x 1,950   3,096 x 1,952
placement estimate, ``core_clk``               -0.166 ns       +0.012 ns       +0.071 ns
lane fill at placement, fullest                79.7%           79.7%           79.1%
history fences at placement                                    31 to 37%       31 to 37%
utilization at placement                       61.3%           61.3%           61.3%
after the tree: setup, func, slow              +0.217 ns       +0.169 ns       +0.189 ns
after the tree: hold, fast                     +0.147 ns       +0.148 ns       +0.147 ns
``core_clk`` gated sinks, tree stage, slow     1.915-1.998 ns  1.750-1.831 ns  2.407-2.487 ns
``scan_clk`` core sinks, tree stage, slow      2.265-2.348 ns  2.099-2.180 ns  2.755-2.836 ns
``core_clk`` gated sinks, global route, slow   1.984-2.366 ns  1.720-2.075 ns  2.461-2.737 ns
``scan_clk`` core sinks, global route, slow    2.282-2.665 ns  2.017-2.373 ns  2.766-3.042 ns
global route after repair: setup, slow         +0.304 ns       +0.264 ns       +0.204 ns
global route after repair: hold, fast          +0.144 ns       +0.098 ns       +0.134 ns
utilization after global route                 62.5%           62.3%           62.5%
=============================================  ==============  ==============  ==============

Congestion at global route
--------------------------

``make congestion`` after the last repair round, tracks over the adjusted capacity and gcell
edges, against r12:

=====================================  ==============  ==============  ==============  ==============
Region                                 r12             Head            Fences          Derived
=====================================  ==============  ==============  ==============  ==============
mouth under ``hist_mem2``              62 (19)         28 (14)         16 (14)         7 (7)
mouth ``hist_mem2`` / ``hist_mem1``    1,693 (429)     1,328 (345)     0               2 (2)
mouth ``hist_mem1`` / ``hist_mem0``    143 (84)        58 (38)         0               1 (1)
mouth ``hist_mem0`` / ``peak_mem1``    32 (29)         35 (30)         0               0
east margin                            511 (109)       718 (113)       0               0
whole die                              3,516 (1,128)   2,908 (827)     808 (492)       818 (529)
=====================================  ==============  ==============  ==============  ==============

What is left lies scattered over the lane array and at the gap between ``cap_mem2`` and
``cap_mem3``, as in r12.

Clock tree
----------

The core clock enters at ``u_clock_reset.u_core_mux`` on the west edge and runs about 1,150 um
to the root gate ``u_clock_reset.u_core_gate.u_gate`` near the middle of the core. Below the
gate lie 16,358 sinks, and beside it a free branch of 37. On the derived outline the tree
builder, left to choose its own cells, built the core tree from buffers alone. The trunk had
``sg13g2_buf_8``, ``sg13g2_buf_8`` and ``sg13g2_buf_1`` and reached the gate at 0.844 ns, where
the release outline's ``sg13g2_buf_16``, ``sg13g2_inv_16`` and ``sg13g2_inv_4`` reached it at
0.545 ns. Below the gate a buffer level cost 0.16 to 0.28 ns and an inverter level 0.10 to
0.19 ns, so the gated tree took 1.56 ns over eight levels instead of 1.20 ns over ten. The free
branch was balanced by a chain of nine single-load buffers at the gate. Late arrivals on the way
to the latest gated sink at the tree stage, slow corner:

::

    clkbuf_0__000692_          sg13g2_buf_8    (  33,  842)   0.431
    clkbuf_2_0__f__000692_     sg13g2_buf_8    ( 592,  990)   0.650
    clkbuf_leaf_0__000692_     sg13g2_buf_1    (1158, 1092)   0.844
    u_core_gate.u_gate         sg13g2_slgcp_1  (1150, 1084)   1.047
    clkbuf_2_0_0__000689_      sg13g2_buf_16   (1440, 1039)   1.399
    clkbuf_3_4_0__000689_      sg13g2_buf_16   (2182, 1009)   1.675
    clkbuf_leaf_1954__000689_  sg13g2_buf_4    (2076,  748)   2.610

On the same placement with inverters allowed, the core sinks arrive at 1.868 to 1.942 ns, so
the choice of cells accounts for 0.55 ns of the 0.66 ns and the placement for the rest. The
tree stage now gives the builder its cells: inverters and buffers of sizes 4, 8 and 16. Sizes 1
and 2 are left out, because the builder had used them for the stage that drives the gate and
for the chains of single loads. With this list the core sinks arrived at 1.868 to 1.942 ns on
the derived placement, 1.752 to 1.840 ns on a fenced placement of the release outline, and
2.055 to 2.145 ns on the head's placement (tree built alone, without the rest of the stage).

The scan clock reached the core mux 0.37 ns after the core clock. The first buffers of its
chains to the sample and fabric muxes lay 470 and 510 um from the pin, and the port's outside
driver (``sg13g2_buf_4`` in the constraints) took 0.17 ns to drive that wire and three
``sg13g2_buf_16`` inputs. Each chain now starts with a buffer at the pin, which leaves the scan
clock 0.19 ns behind the core clock.

The tree stage's legalization moved the hold buffers and took up to 11 ps of hold (+0.139 ns at
the SRAM data inputs). A second hold pass after it adds 11 buffers and restores +0.150 ns.

The release outline was run from commit 534f900 (fences, 3,100 x 1,950 um) with the new tree
stage, since the derived lane fences do not fit that die.

=============================================  ==============  ==============  ==============
Figure                                         Derived,        Derived,        Release
                                               builder's own   named cells     outline, named
                                               cells                           cells
=============================================  ==============  ==============  ==============
``core_clk`` gated sinks, tree stage, slow     2.407-2.487 ns  1.868-1.942 ns  1.752-1.840 ns
``core_clk`` skew, tree stage, slow            80 ps           74 ps           88 ps
``scan_clk`` core sinks, tree stage, slow      2.755-2.836 ns  2.062-2.135 ns  1.945-2.033 ns
``scan_clk`` sample sinks, tree stage, slow    2.788-2.796 ns  2.146-2.167 ns  2.018-2.040 ns
``scan_clk`` fabric sinks, tree stage, slow    2.844-2.850 ns  2.190-2.195 ns  2.178-2.184 ns
``smp_clk`` sinks, tree stage, slow            0.936-0.945 ns  0.823-0.843 ns  0.894-0.916 ns
``fab_clk`` sinks, tree stage, slow            0.853-0.859 ns  0.736-0.741 ns  0.724-0.731 ns
cells in clock trees after the tree stage      2,584           2,594           2,593
after the tree: setup, func, slow              +0.189 ns       +0.226 ns       +0.209 ns
after the tree: hold, fast                     +0.147 ns       +0.150 ns       +0.150 ns
``core_clk`` gated sinks, global route, slow   2.461-2.737 ns  1.841-2.124 ns  1.781-2.126 ns
``scan_clk`` core sinks, global route, slow    2.766-3.042 ns  2.032-2.315 ns  1.976-2.322 ns
global route after repair: setup, slow         +0.204 ns       +0.215 ns       +0.316 ns
global route after repair: hold, fast          +0.134 ns       +0.120 ns       +0.150 ns
gcell edges over adjusted capacity             529             541             500
=============================================  ==============  ==============  ==============

At global route the SRAM read registers are delayed behind their clock pins, which widens the
core range as before. The derived layout's worst hold there (+0.120 ns) is a sample SRAM data
input, ``u_cap_mem3.u_macro/A_DIN[6]``, which global routing took from the repair's +0.150 ns.
The builder still warns that the ways to two registers differ in 17 cells, which the timing
sign-off does not count. The clock check on extracted parasitics was not run.

Open
----

- On the derived outline the core tree first came out 0.66 ns later at the tree stage, and its
  scan insertion (2.836 ns at the tree stage, 3.042 ns after global route) was over the 2.7 ns
  limit. Section Clock tree gives the cause and the fix. The scan insertion on extracted
  parasitics is still to be read.
- The worst placement ends are now the filters' control wires from ``u_history.shift`` and
  ``u_history.return_valid`` under the stack to the channels above ``hist_mem2``, which still
  detour round it (+0.012 ns, 185 fF at 2.39 ns slew on one of them).
- Hold after global route fell from +0.144 to +0.098 ns on the fenced layout. Detailed routing,
  the post-route setup against release 1.1's +0.273 ns and the sign-off were not run.
- The floorplan check's good case in ``tests/cases`` has the release outline, so its outline
  line fails on the derived die until the cases are written again from the new floorplan.

History carry logic at placement
--------------------------------

With the kit's via and wire resistance in the estimates (r19), the placement's estimate of
``core_clk`` fell to -6.457 ns at 98 ends, all in the carry logic of filter 1 and started at
``u_history.shift``. The carry gates were in no fence. The neighbour spread gives a cell a
filter's label only when no other label meets it, and the shared shift amount enters the
shifters at their first level, so the whole shifter and adder cone stayed unlabelled. The
legalizer then put those gates and their repair buffers outside the exclusive fences, below the
stack or in the one row under the next fence, and the cone ran between them::

     1    0.182    0.220    0.343    6.279 v load_slew21748/X (sg13g2_buf_4)       y =  741 um
     2    0.200    2.988    2.584    8.862 ^ _138682_/Y (sg13g2_o21ai_1)          y =  741 um
     1    0.179    2.263    3.019   11.881 v _138683_/Y (sg13g2_a22oi_1)          y = 1062 um
     2    0.196    0.258    0.875   12.756 v load_slew21891/X (sg13g2_buf_4)      y =  790 um
                   0.191    0.001   13.659 ^ u_history.carries[1][33]$_DFFE_PP_/D

The moved buffers left ``_138682_`` at 2.99 ns, over the library's 2.507 ns limit.

Each filter's group now takes, after the registers named in ``history_filters``, every cell
whose loads all lie in the filter and every cell fed only by that filter. Both are taken again
after the placement's repair, and a gate already in one filter's group moves to another when
repair has given it only that filter's loads, because repair rebuilds the netlist's inverter
trees without regard to the fences. The neighbour spread now serves the lanes alone. It had
labelled shared control by the first filter it met, so the path from ``u_history.state`` to
``u_history.u_sw_port.wait_count`` ran under the stack, through the fences of filters 1 and 0 and
back (-0.868 ns). The shared registers and the gates that feed several filters are now placed
together below the stack.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
placement estimate, ``core_clk``               -6.457 ns       -0.025 ns
failing ends, TNS                              98, -226.6 ns   2, -0.048 ns
worst history end at placement                 -6.457 ns       +0.22 ns
history fences at placement                    40, 44, 46%     40, 45, 47%
lane fill at placement, fullest                79.8%           79.9%
``core_clk`` gated sinks, tree stage, slow     2.000-2.039 ns  2.063-2.125 ns
``core_clk`` tree levels, buffers              13, 2,907       16, 3,375
``scan_clk`` core sinks, tree stage, slow      2.190-2.228 ns  2.253-2.336 ns
after the tree: setup, func, slow              +0.242 ns       +0.262 ns
after the tree: hold, fast                     +0.150 ns       +0.150 ns
=============================================  ==============  ==============

The two ends left are ``u_peak_merge.g_group[1].g_select.u_select.best_data``, behind a select
tree that repair built from ``sg13g2_inv_1`` at 1.0 to 1.2 ns slew. The tree stage's repair
closes them, so ``place_setup_core_clk`` stays in ``signoff/pending``.

A slew limit of 1 ns for the placement's repair alone (``set_max_transition`` before
``repair_design``) was tried and not kept. On the head's grouping it gave -1.438 ns at 6 ends,
because the legalizer still moved the buffers out of the fences. With the new groups it gave
+0.218 ns, but it added 1,472 cells (13,850 um2), filled lane 0 to 80.0%, and after legalization
65 pins were still over the 1 ns limit.

The deeper core tree (16 levels against 13) was not traced. The scan insertion keeps 0.36 ns
under its 2.7 ns limit. Global route, detailed routing and the sign-off were not run.

After this run
--------------

The release 2.0 layout of run r22 took the cones above, the smaller netlist of r20 and the spare
cells, and was measured again for its outline (``make outline``): 3,104 x 1,945 um. Its
placement estimate of ``core_clk`` reads +0.297 ns, the scan insertion on the sign-off's
parasitics 2.072 ns, the hist_mem2/hist_mem1 mouth has no track over the adjusted capacity,
and the floorplan check's cases were written again from its floorplan.
