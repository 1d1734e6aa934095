r19: via resistance in the flow's parasitics
============================================

Run r16 found that the route stage's SPEF gives the clock trees about a fifth of the resistance
that the sign-off extracts from the same layout. The release 1.1 layout (r18) was compared net
by net with the sign-off's three SPEF files of it, and timed on both with the same constraints,
libraries and timer. The new ``make parasitics-check`` does this for any routed layout and
sign-off parasitics folder.

Cause
-----

Both extractions read the same rules file, the kit's ``IHP_rcx_patterns.rules``, and both scale
only the capacitance unit per corner (1.12, 1 and 0.88, resistance unit 1 ohm at every corner).
A regression of each net's resistance on its routed length per layer and its via count, taken
from the DEF, gives the same wire resistance on both sides, 0.44 ohm/um on Metal2 to Metal5. The
vias differ. The sign-off counts 20 ohm per cut on Via1 to Via4, the value of the technology LEF.
The route stage counted 2 ohm.

The platform's ``setRC.tcl`` sets every via layer to 2.0e-3 kohm for the estimates, a tenth of
the LEF. The router's ``set_layer_rc`` writes that value into the technology of the database, and
the extraction takes each via's resistance from there. Most nets are short, so vias make 85% of
the sign-off's resistance, and the route stage's resistance of a net came out 1.2 to 10.7 times
too low (median 6.7). A short two-pin net shows it::

    route stage:  _072194_   one resistor, 6.37 ohm
    sign-off:     _072194_   one resistor, 42.85 ohm     (2 vias of 20 ohm and 5.7 um of Metal2)

The estimate stages carried the same error, and the platform's layer resistance (2.5 ohm/um on
Metal2, 5.8 times the rules) did not make up for it. On the release database after global
route, the sign-off has 1.52 times the global-route estimate's resistance over all nets and 1.66
times over the clock nets.

Fix
---

``flow/parasitics.tcl`` now sets the estimate values. Each routing layer gets the resistance of
the extraction rules at minimum width and each via layer the cut resistance of the LEF, both read
from the kit's files at run time. The capacitance stays the platform's, scaled per corner as
before. Before the route stage extracts, it sets every cut layer back to the LEF's value, as the
sign-off does, and then writes ``final.spef`` and the two scaled copies as before. The hand-off
SPEF is made from these files unchanged. ``flow/extract.tcl`` repeats that extraction on a saved
routed database.

Agreement on release 1.1
------------------------

Before is the route stage's SPEF of the release 1.1 layout, in the checkout that built it
(``CHECKOUT`` below). After is the same database extracted anew with the fix::

    make parasitics-check CLOCK_LAYOUT=CHECKOUT/build/pnr/final CLOCK_SPEF_DIR=CHECKOUT/build/signoff/parasitics PARASITICS_REPORT_ONLY=1
    make parasitics-check CLOCK_LAYOUT=CHECKOUT/build/pnr/final CLOCK_SPEF_DIR=CHECKOUT/build/signoff/parasitics PARASITICS_EXTRACT=1

Wires, the sign-off's total over the flow's (the same at every corner):

==============  ========  ========  ========  ========
Nets            R before  R after   C before  C after
==============  ========  ========  ========  ========
2,979 clock     5.08      1.004     0.930     0.930
141,603 signal  4.37      1.005     0.971     0.971
==============  ========  ========  ========  ========

After the fix 98% of the nets agree in resistance within 1.4%. Timing, the flow's figure minus
the sign-off's, in ps (insertion and skew of ``core_clk``, ``scan_clk`` differs alike; sink is
the largest difference of any clock pin's early or late arrival, of both modes; setup and hold
are the worst of each mode):

======  ======  =========  ====  ====  ============  ============  ====
Corner          Insertion  Skew  Sink  Setup func    Setup shift   Hold
======  ======  =========  ====  ====  ============  ============  ====
slow    before  -70        +4    -103  -16.3         -6.2          -13.1
slow    after   +8         -12   +23   +1.0          -44.3         +7.2
typ     before  -98        -44   -114  +21.6         +21.5         +0.8
typ     after   +4         -8    +13   -14.0         -24.3         +0.5
fast    before  -101       -51   -117  +28.9         +36.1         +0.7
fast    after   +2         -4    +8    -7.9          -13.0         -0.3
======  ======  =========  ====  ====  ============  ============  ====

After the fix hold agrees within 10 ps at every corner, and so does every sink at the fast corner
and the functional setup at the slow and fast corners. The worst sink is
``u_clock_reset.u_smp_port.meta`` in every corner after the fix. The timer repeats the sign-off's
own figures on its SPEF (typical, func: setup 2.324 against 2.323 ns, hold 0.156 against 0.155 ns).

What remains is capacitance. The flow's extraction gives the clock nets 7.5% and all nets 3% more
than the sign-off's, and the short nets most (median 9%). On 13,672 two-pin nets routed on Metal2
alone, the flow gives 0.1205 fF/um plus 0.193 fF and the sign-off 0.1145 fF/um plus 0.129 fF. The
sign-off's extraction drops the router's pin access patches (``signoff help layout``, routing),
and it puts no capacitance on the via stacks at the pins (their nodes carry 0 fF). The router's
extraction counts both. A copy of the DEF without the 134,396 patches, extracted by the router,
still had 5.5% more capacitance on the clock nets and 2.2% over all nets, and its slow sinks came
within 19 ps. The rest was not traced to a kind of shape. Scaling each net of the fixed SPEF to
the sign-off's total capacitance, only as a test, brought the slow corner within 5 ps for every
sink and within 3 ps for setup and hold, so no other difference is left. The extraction options
that the router shares with OpenROAD (coupling reach and context depth) move the capacitance of
all wires and not that of the via stacks, so they stay at their defaults. The remaining error
makes the flow's clock insertion and most setup slacks pessimistic.

Fresh build
-----------

``make gds`` at the head with the fix reached a clean route (0 router and antenna violations).
The route stage's own report, now on the fixed extraction, gives ``core_clk`` setup WNS +0.294 ns
at the slow corner and hold WNS +0.099 ns at the fast corner (the release 1.1 layout's stage
report, on the old extraction, gave +0.256 and +0.066). ``make clock-check`` passed on the route stage's SPEF and on
the sign-off's parasitics of this layout (``signoff run --only parasitics``). The scan clock's
slow insertion is 2.652 ns and 2.641 ns there, 59 ps inside its 2.7 ns limit, where release 1.1
kept 0.19 ns (r18). This is the first tree that the tree builder built with the vias'
resistance.

``make parasitics-check CLOCK_SPEF_DIR=build/signoff-parasitics/parasitics`` on this layout,
flow minus sign-off in ps:

======  =========  ====  ====  ==========  ===========  ====
Corner  Insertion  Skew  Sink  Setup func  Setup shift  Hold
======  =========  ====  ====  ==========  ===========  ====
slow    +10        -1    +22   +0.8        -1.7         +7.1
typ     +4         -2    +12   -18.7       +13.8        +3.8
fast    +2         -2    +7    -10.3       +3.7         +0.8
======  =========  ====  ====  ==========  ===========  ====

Resistance agrees within 0.5% and capacitance is 7.6% and 2.9% high, as on release 1.1.

Not checked
-----------

- The estimates' capacitance was not changed. After global route it is 1.12 times the
  sign-off's over all nets and 1.49 times over the clock nets. With the fix the estimated
  resistance is 1.37 times the sign-off's.
- ``flow/place.tcl``, ``flow/report.tcl`` and the estimate branch of ``flow/clock_check.tcl``
  still source the platform's ``setRC.tcl`` and so estimate with 2 ohm vias.
- The fresh build was signed off for its parasitics alone. Its slack, electrical and DRC checks
  were not run.
- ``make parasitics-check`` is not part of ``make ci``, because it needs the sign-off's
  parasitics of the same layout.
