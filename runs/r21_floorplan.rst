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

Open
----

- On the derived outline the core tree came out 0.66 ns later at the tree stage, with the same
  15 levels, and its scan insertion (2.836 ns at the tree stage, 3.042 ns after global route) is
  over the 2.7 ns limit. The fences alone on the release outline gave 2.180 and 2.373 ns. The tree builder's insertion moves this much with a
  change of 4 um in the die, so the tree stage needs a bound on the core tree's insertion
  before the derivative's outline is frozen.
- The worst placement ends are now the filters' control wires from ``u_history.shift`` and
  ``u_history.return_valid`` under the stack to the channels above ``hist_mem2``, which still
  detour round it (+0.012 ns, 185 fF at 2.39 ns slew on one of them).
- Hold after global route fell from +0.144 to +0.098 ns on the fenced layout. Detailed routing,
  the post-route setup against release 1.1's +0.273 ns and the sign-off were not run.
- The floorplan check's good case in ``tests/cases`` has the release outline, so its outline
  line fails on the derived die until the cases are written again from the new floorplan.
