r28: the project's timing against the sign-off, endpoint by endpoint
====================================================================

Release 5.0 is to be timed by the project at 6.25 and 7.8125 ns on the sign-off's parasitics,
agreeing with the sign-off within 1 ps at every register endpoint, and its hand-off SPEF is to
come within 10 ps of the sign-off's parasitics at every clock sink at the slow corner. This run
develops both on release 4.1's ECO layout (r27), its sign-off folder and its parasitics, copied
into the build folder. Where a target depends on the layout's files, make was given them with
``-o``, so that they were read and not rebuilt:

.. code-block:: sh

   make timing-range TIMING_LAYOUT=build/eco/final TIMING_SPEF_DIR=build/signoff-eco/parasitics \
       TIMING_REGISTERS="spare_56_flop0 spare_51_flop2 spare_61_flop0 spare_60_flop2"
   make parasitics-check HANDOFF_LAYOUT=build/eco/final PARASITICS_SIGNOFF_DIR=build/signoff-eco/parasitics
   make handoff-checks handoff-check-tests HANDOFF_LAYOUT=build/eco/final

Timing against the sign-off
---------------------------

Until this run ``flow/timing_range.py`` compared the worst slack of each kind of check (setup,
recovery, hold, removal and the output ports) in each mode and corner with the sign-off's items
in ``report.json``, within 10 ps, and showed the output ports apart. The worst slacks agreed
within 0.4 ps, but that says nothing about the other endpoints. Timed endpoint by endpoint in the
router's timer, as the target did, against the sign-off's ``sta.tsv`` (functional mode, slow
corner, 6.25 ns), the differences were far larger:

=====================  ======  ===================
Check                  Ends    Router minus sign-off
=====================  ======  ===================
setup                  34,102  -15.7 to +13.0 ps
hold                   33,962  -75.6 to +13.6 ps
recovery               764     -1.6 to +3.5 ps
removal                758     -0.2 to +2.0 ps
output setup           96      -115.5 to -23.6 ps
output hold            96      -114.4 to -23.7 ps
=====================  ======  ===================

Three causes were found. The router's timer times the inputs of a gate that carry one signal as
switching together, which took 75.6 ps off the hold slack of
``g_lane[7].u_lane.cross_products[11]``. It converts the output slew of the SRAMs, whose Liberty
has other slew thresholds than the cells, otherwise than OpenROAD (0.1288 against 0.0969 ns at
``u_cap_mem2.u_macro/A_DOUT[24]``). And under it the sign-off's ``at_mean_arrival`` chose
``u_history.mem_wdata[0][42]`` as the reference register of the ``core_clk`` budgets where the
sign-off chose ``g_lane[7].u_lane.u_correlator.line_sum[25][8]``, so the timer credited each
report path with another shared clock path. The ``fab_clk`` budgets took the same register on
both sides, and the AHB outputs still read 24 ps low. The sign-off's help says where the reference comes from: the port budgets
count from the mean clock arrival at the registers, and ``at_mean_arrival`` adds a reference pin
that is right at every corner once the tree is built, in an OpenROAD session of one mode and
corner that reads the parasitics before the constraints (``signoff help timing``). The sign-off
writes the constraints as read into ``timing/MODE/CORNER/effective.sdc``, with the reference
register of every port delay.

The timing sessions now run in OpenROAD, with the parasitics read before the constraints, and
write every endpoint's slack in each path group and the constraints as read. The judgement takes
each endpoint's worst slack over its groups, compares it with the sign-off's ``sta.tsv`` within
``TIMING_SIGNOFF_LIMIT``, now 0.001 ns, and compares every port delay's reference register with
the sign-off's. Ports on another reference are listed with their figures instead of judged.

``make timing-range`` passed. Every endpoint agreed in all six modes and corners at 6.25 ns, and
every port delay took the sign-off's reference register, so no port was listed:

=====  ======  ======  ======  ===========  ======  =====================
Mode   Corner  Setup   Hold    Rec., rem.   Ports   Worst difference
=====  ======  ======  ======  ===========  ======  =====================
func   slow    34,054  33,962  764, 758     240     0.002 ps
func   typ     34,054  33,962  764, 758     240     0.002 ps
func   fast    34,054  33,962  764, 758     240     0.002 ps
shift  slow    33,966  33,966  none         288     0.006 ps
shift  typ     33,966  33,966  none         288     0.004 ps
shift  fast    33,966  33,966  none         288     0.003 ps
=====  ======  ======  ======  ===========  ======  =====================

::

    registers: 412410 ends, worst difference +0.006 ps (shift slow max g_lane[3].u_lane.u_correlator.partial_i[3][13]$_DFF_P_/D)
    ports on another reference register than the sign-off's: none

The output port slacks now read as the sign-off's, where the router's timer had read them 30 to
216 ps lower. At 7.8125 ns the worst functional output setup slack at the slow corner is
+2.916 ns (it read +2.801 ns in r27). The other figures of r27 stand: setup +1.653 ns at
7.8125 ns, hold +0.096 ns at both periods. All 16 cases of ``tests/timing_range_test.sh`` gave
their line, and the foreign SPEF and the unknown register failed as they must. Two sessions side by
side took about two minutes in OpenROAD, the twelve 13 minutes, and the whole target about 18.

Hand-off timing views
---------------------

Each of the five timing views is written in a session of its own, which reads the standard cell
and SRAM Liberty of its corner alone. The log of the fast functional view reads the five
libraries of ``fast_1p32V_m40C`` and ``fast_1p32V_m55C`` and no other, and a probe session of the
same script held one scene. In the views that this run wrote (``make handoff-checks`` with the
SPEF below), the first entry of the clock to ``rpt_data[17]`` table is 1.443 ns in the fast model,
2.186 ns in the typical and 3.504 ns in the slow one, each model names its own corner's voltage
and temperature, and the read-back passed in all five modes and corners. No view took another
corner's delays, so the sessions were left as they are. ``make handoff-check-tests`` now also
puts the slow model in the place of the fast one, and the read-back at the fast corner failed on
it as it must.

Hand-off SPEF
-------------

The hand-off SPEF was the route stage's extraction with its capacitance unit scaled per corner.
Timed alike on it and on the sign-off's parasitics (slow corner, the router's timer on both), the
clock pins arrived up to 12.0 ps later on it. It gives the clock nets 5.8% more capacitance
than the sign-off's, and the signal nets 1.7%, at the same resistance within 0.4%. The sign-off's
extraction drops the router's patches (``signoff help layout``, routing), and the flow's counted
them: 130,598 pin access patches, mostly a 0.2 x 0.52 um Metal2 landing at each via to a pin.

``flow/handoff_extract.tcl`` now writes the hand-off SPEF of every corner from one extraction of
a copy of the routed DEF without these patches, and ``make parasitics-check`` compares it with
the sign-off's parasitics at every clock sink at the slow corner, failing beyond 10 ps. Flow
minus sign-off, slow corner:

==============================  ======================  ======================
Figure                          Before                  After
==============================  ======================  ======================
clock net capacitance           +5.8%                   +4.3%
signal net capacitance          +1.7%                   +0.9%
sink arrival, func              -6.6 to +12.0 ps        -11.0 to +6.4 ps
median, func                    +6.3 ps                 +1.7 ps
arrivals beyond 10 ps, func     796 of 33,462           8 of 33,462
sink arrival, shift             -5.8 to +12.8 ps        -10.1 to +8.4 ps
arrivals beyond 10 ps, shift    2,403 of 33,462         3 of 33,462
worst setup, func               -14.8 ps                -13.4 ps
worst hold, func                +10.5 ps                +8.7 ps
==============================  ======================  ======================

::

    FAIL func  slow sink arrival -11.0 ps at most, limit 10, 8 arrivals beyond (late core_clk u_search_control.hyp_write_high$_DFF_P_/CLK)
    FAIL shift slow sink arrival -10.1 ps at most, limit 10, 3 arrivals beyond (late scan_clk u_search_control.hyp_write_high$_DFF_P_/CLK)

The check still fails, now by 1.0 ps. The 8 arrivals beyond 10 ps are all late arrivals at
registers of the search control (``hyp_write_high``, ``sw_read_high`` and six bits of
``table_wdata``). On the clock path of ``hyp_write_high``, through the software gate
``u_sw_gate``, the tree nets carry 2 to 4% less capacitance in the flow's extraction than in the
sign-off's (``clknet_leaf_11__000690_`` 174.9 against 181.5 fF), while most clock nets still carry
more. The extraction's coupling reach and context depth were tried on the same
copy and moved every sink alike: a reach of 1 or 3 tracks put the worst sink at -173.6 and
-18.6 ps, a depth of 1 or 3 layers at -22.3 and -11.2 ps, and a reach of 10 and a depth of 6
gave the default. The flow's extraction puts 35% of the clock nets' capacitance into couplings
and the sign-off's 4%, so the two split each net otherwise, and that spread was not traced.

Not checked
-----------

- The route stage's own SPEF still counts the patches. Only the hand-off SPEF leaves them out,
  so ``make clock-check`` on the flow's SPEF still reads clock pins up to 12 ps late.
- The typical and fast corners of the parasitics check were not run; ``PARASITICS_CORNERS``
  runs them.
- The twelve timing sessions ran before the last two edits of ``flow/timing_range.tcl``: the
  search for loaded nets without parasitics now stops at the first, and a session's messages go
  into its log. Only the two sessions that must fail, the judgement and its tests were run again
  with them.
- Release 5.0's layout was not at hand, and none of its figures is given here.
