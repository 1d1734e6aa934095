r11: sign-off of the port-buffer layout, and the flow's nominal capacitance
==========================================================================

The whole sign-off on the layout of commit 0d17e73 (port buffers at their pins, r10) ended in
``SIGNOFF PASS ortler_nbm: 29 passed`` in 17 minutes, and every hand-off check passed. Its
setup slack, however, had fallen from +0.310 ns (r07) to +0.205 ns, while the flow's own report
of the same layout read +0.296 ns.

Worst setup path (func, slow corner)
------------------------------------

::

    Startpoint: u_history.filter_busy$_DFFE_PP_
    Endpoint: u_history.mem_wdata[2][41]$_DFF_P_
         5  196.9454    0.3163    0.2515    4.2988 ^ rebuffer17391/Y (sg13g2_inv_4)
         3  155.3326    0.8248    0.8969    6.1554 v rebuffer17389/Y (sg13g2_inv_1)
         3  473.1195    1.4991    1.1254    7.8346 ^ rebuffer15473/X (sg13g2_buf_2)
         1    3.4247    0.0612    0.7397    9.2066 v hold26635/X (sg13g2_dlygate4sd3_1)
                                            0.2051   slack (MET)

The path selects the history write data and fans out over the whole stack of history
memories: a ``sg13g2_buf_2`` drives 473 fF with a 1.5 ns slew. The sign-off extracts the slow
corner with 1.12 times the nominal capacitance of the platform's rules, and the fast corner with
0.88 times it. The flow's repair and its route report used the nominal values at both corners,
so on nets this long the flow saw about 0.1 ns more slack than the sign-off, and sized the
drivers for it.

The clock trees of this layout were also worse than those of r07: the clock check read a
``core_clk`` insertion of 2.307 ns with 0.481 ns of skew (2.068 and 0.284 in r06), and a
``scan_clk`` insertion of 2.594 ns against the 2.7 ns limit.

Fix
---

Each scene of the flow now gets the platform's layer and wire capacitance scaled by the
sign-off's factor for its corner (``wire_capacitance_scale`` in the settings), and the route
stage reads its extraction scaled the same way for each corner (commit f33e279). The next
layout (r12) came out of global route at +0.295 ns with the scaled values, the flow's route
report read +0.256 ns, and the sign-off's slack check +0.273 ns. Its trees came out as those of
r06 again (``core_clk`` 2.074 ns insertion, 0.258 ns skew), which the change does not explain
by itself: the clock tree stage's repair runs on the scaled values too, and the trees follow
the placement of the sinks that it leaves.

=============================  ==============  ==============
Figure                         r11 (0d17e73)   r12 (f33e279)
=============================  ==============  ==============
flow setup at route, slow      +0.296 ns       +0.256 ns
sign-off setup, func, slow     +0.205 ns       +0.273 ns
sign-off hold, fast            +0.050 ns       +0.065 ns
``core_clk`` insertion, skew   2.307, 0.481    2.074, 0.258
``scan_clk`` insertion, skew   2.594, 0.481    2.362, 0.258
=============================  ==============  ==============

The r12 column's sign-off figures are those of a ``--only slack,clocks,electrical`` run; the
whole run of r12 follows in its own record.
