r16: clock check on the sign-off's parasitics
=============================================

The clock check used to read the route stage's nominal extraction at all three corners, while
the sign-off times the slow corner with 1.12 times the nominal wire capacitance and the fast
corner with 0.88 times it. It now reads one SPEF per corner. By default these are the route
stage's ``final_slow.spef``, ``final.spef`` and ``final_fast.spef``, and ``CLOCK_SPEF_DIR``
selects the three files of a sign-off output's ``parasitics`` folder instead. A missing SPEF
fails the check, and so does a tree net that has no parasitics in the SPEF. The check also
reports the worst slew at the register and macro clock pins and along each tree. The constraints
set no limit on clock-path slew, so slew is reported but not judged.

The release 1.0 layout (commit f2cc92c, in the clean checkout of r14) was measured three times
with ``CLOCK_LAYOUT`` set to its routed database. The first run read the nominal SPEF at every
corner, as the check did before, and repeated the release's insertion and skew figures exactly.
The second read the route stage's scaled SPEF files, and the third read the sign-off's own
parasitics of the same layout. All three passed. The nominal column below comes from the check
with ``SPEF_SLOW``, ``SPEF_TYP`` and ``SPEF_FAST`` all naming ``final.spef``, and the other two
from::

    make clock-check CLOCK_LAYOUT=CHECKOUT/build/pnr/final
    make clock-check CLOCK_LAYOUT=CHECKOUT/build/pnr/final CLOCK_SPEF_DIR=CHECKOUT/build/signoff/parasitics

+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
|              |       |        | Insertion (ns)              | Skew (ns)                   | Clock-pin slew (ps)         |
| Clock        | Mode  | Corner +---------+--------+----------+---------+--------+----------+---------+--------+----------+
|              |       |        | nominal | scaled | sign-off | nominal | scaled | sign-off | nominal | scaled | sign-off |
+==============+=======+========+=========+========+==========+=========+========+==========+=========+========+==========+
| ``core_clk`` | func  | slow   | 2.074   | 2.141  | 2.207    | 0.258   | 0.271  | 0.267    | 106     | 113    | 115      |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``core_clk`` | func  | typ    | 1.342   | 1.342  | 1.435    | 0.157   | 0.157  | 0.201    | 70      | 70     | 71       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``core_clk`` | func  | fast   | 0.929   | 0.903  | 0.999    | 0.113   | 0.111  | 0.162    | 46      | 43     | 44       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``smp_clk``  | func  | slow   | 1.126   | 1.154  | 1.171    | 0.194   | 0.198  | 0.192    | 85      | 89     | 86       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``smp_clk``  | func  | typ    | 0.714   | 0.714  | 0.734    | 0.121   | 0.121  | 0.116    | 55      | 55     | 54       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``smp_clk``  | func  | fast   | 0.481   | 0.470  | 0.490    | 0.082   | 0.080  | 0.076    | 37      | 36     | 35       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``fab_clk``  | func  | slow   | 0.710   | 0.726  | 0.748    | 0.015   | 0.014  | 0.012    | 42      | 43     | 43       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``fab_clk``  | func  | typ    | 0.456   | 0.456  | 0.484    | 0.010   | 0.010  | 0.009    | 28      | 28     | 28       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``fab_clk``  | func  | fast   | 0.313   | 0.306  | 0.337    | 0.009   | 0.010  | 0.010    | 19      | 19     | 20       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``scan_clk`` | shift | slow   | 2.362   | 2.441  | 2.508    | 0.258   | 0.271  | 0.267    | 106     | 113    | 115      |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``scan_clk`` | shift | typ    | 1.523   | 1.523  | 1.617    | 0.157   | 0.157  | 0.201    | 70      | 70     | 71       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+
| ``scan_clk`` | shift | fast   | 1.048   | 1.017  | 1.114    | 0.113   | 0.111  | 0.162    | 46      | 43     | 44       |
+--------------+-------+--------+---------+--------+----------+---------+--------+----------+---------+--------+----------+

Scaling the capacitance makes the slow corner's insertion 16 to 79 ps later and the fast
corner's 7 to 31 ps earlier. The typical corner does not change, because its factor is 1. Skew
grows by at most 13 ps and clock-pin slew by at most 7 ps.

With the sign-off's parasitics the clocks arrive later again. The core and scan trees are 66 to
67 ps later at the slow corner and 93 to 97 ps later at the typical and fast corners. The sample
and fabric trees are 17 to 31 ps later. Core and scan skew agree within 4 ps at the slow corner
but are 44 ps larger at the typical corner and 51 ps larger at the fast corner. At those corners
the earliest core sink on the sign-off's parasitics, ``u_clock_reset.low_history[1]``, arrives
about 50 ps later than the earliest sink on the scaled SPEF, while the latest sink arrives 93 to
96 ps later. Clock-pin slew agrees within 3 ps everywhere. Along the trees the sign-off's slew
is up to 30 ps higher (``core_clk`` at the fast corner, 99 ps against 69 ps).

The tightest corner on the sign-off's parasitics::

    ok   shift slow scan_clk 16794 sinks  insertion 2.508 ns, limit 2.7 (u_history.u_hist_mem1.rdata[31]$_DFF_P_/CLK)
    ok   shift slow scan_clk 16794 sinks  skew 0.267 ns, limit 0.6 (u_clock_reset.low_history[1]$_DFF_P_/CLK at 2.241)
    note shift slow scan_clk 16794 sinks  slew 0.115 ns, no limit (u_cap_mem3.u_macro/B_CLK)
    note shift slow scan_clk slew 0.204 ns along 2976 nets, no limit (scan_clock_1222566/A)

Cause
-----

Both sets of files scale only the ``*C_UNIT`` line of the header (1.12, 1 and 0.88 PF). Apart
from that line the three files of each set are identical, so the scaling itself matches. The
difference is in the extraction. Over 2,748 nets of the clock trees the sign-off's SPEF has 5.1
times the resistance of the route stage's (5.7 times per net, median) and 7% less capacitance.
Most of the route stage's coupling capacitance is ground capacitance in the sign-off's file. One
example is the leaf net that drives ``u_cap_mem3``'s ``B_CLK``::

    route stage:  *D_NET *136609 0.00623379   one resistor, 31.2 ohm
    sign-off:     *D_NET *103616 0.00639444   three segments, 40.7 + 40.6 + 41.0 ohm

Over the whole design the resistance is 4.4 times higher. OpenROAD read the typical corner from
both SPEF files and gave the same figures as the router within 1 ps, so the difference comes
from the parasitics and not from the reader. With the sign-off's parasitics the check gives
0.267 ns of core skew at the slow corner and 115 ps of slew at ``u_cap_mem3``'s ``B_CLK``, the
sign-off's own figures for this layout in r12. The worst typical clock-pin slew, 71 ps, is at
that macro pin. Over the register clock pins alone it is 57 ps, which is the sign-off's
clock-pin figure in r12.

Verdict
-------

The scaled SPEF matches the sign-off's parasitics closely enough for clock-pin slew, but not for
insertion or skew. Insertion on the core and scan trees comes out 66 to 97 ps early, and skew at
the typical and fast corners up to 51 ps low. Every figure is within its limit on both sets. The
tightest is ``scan_clk`` insertion at the slow corner, 2.508 ns against 2.7 ns with the
sign-off's parasitics (192 ps of margin), where the scaled SPEF shows 2.441 ns. A layout that
comes within about 0.1 ns of an insertion limit should be measured on the sign-off's parasitics
folder as well.

Not checked
-----------

- The route stage's extraction was not changed. The same resistance difference applies to the
  data nets, and its effect on the flow's setup and hold figures was not measured here.
- The check fails on a tree net that the SPEF omits. A net that the SPEF covers only in part
  passes unnoticed.
- ``make clock-check`` ran only with ``CLOCK_LAYOUT`` set, on the release layout. A fresh
  build of the flow was not checked with the new default.
