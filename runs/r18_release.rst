r18: release 1.1 from a clean checkout
======================================

Release 1.1 is commit f1c6e30. A clean clone of it, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff`` and then ``make signoff-release`` at 4 threads a tool:

================================================  ==========  =========================================
Step                                              Time        Result
================================================  ==========  =========================================
synthesis and flow to GDS of release 1.0, the     42.1 min    ``SIGNOFF PASS ortler_nbm: 30 passed``
ECO, own checks of both layouts, both sign-offs               ``SIGNOFF PASS ortler_nbm-eco: 31 passed``
release bars on the ECO layout (``--release``)    17.2 min    ``SIGNOFF PASS ortler_nbm-eco: 31 passed``
================================================  ==========  =========================================

Both layouts were rebuilt exactly: the release 1.0 DEF equals that of r12 and r14, and the ECO
DEF equals that of r17, byte for byte. The own checks passed on both layouts: scan shift through
the 16 chains of each routed netlist, no unknown control output after reset on the RTL, the
patched RTL and both netlists, the clock check on the flow's SPEF and on each sign-off's
parasitics, no TopMetal2 shape, and the capture latency on the RTL and the patched RTL (62.45 ns
against 87.24 ns). The clock check gave the same figures on both layouts' sign-off parasitics:

========  =====  ==============  ==============  ==============
Clock     Mode   Insertion, ns   Skew, ns        Clock-pin slew
                 slow / typ /    slow / typ /    typ, ps
                 fast            fast
========  =====  ==============  ==============  ==============
core_clk  func   2.207 / 1.435   0.267 / 0.201   71 (an SRAM
                 / 0.999         / 0.162         clock pin)
smp_clk   func   1.171 / 0.734   0.192 / 0.116   54
                 / 0.490         / 0.076
fab_clk   func   0.748 / 0.484   0.012 / 0.009   28
                 / 0.337         / 0.010
scan_clk  shift  2.508 / 1.617   0.267 / 0.201   71
                 / 1.114         / 0.162
========  =====  ==============  ==============  ==============

The tightest is the scan clock's insertion, 0.19 ns inside its 2.7 ns limit. Every figure is
within its limit at every corner.

Excerpt of the ECO configuration's run::

    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  frozen       7 of 7 items passed, 410 s
    PASS  goals        10 of 10 items passed
    PASS  record       16 of 16 items passed
    figures: ... setup_slack_ns=0.27252 hold_slack_ns=0.065031 ...
    SIGNOFF PASS ortler_nbm-eco: 31 passed; not applicable: rebuilt, levels, faults

``make ci`` passed through ``.ci/run`` in another clean clone of the same commit, with an empty
``HOME``, in 23.8 minutes, while the sign-off above ran beside it on the same 15 cores. Its ECO
part ran the ECO stage, the bench of the ECO configuration, the patched bench on the release
1.0 RTL (``PASS edge loss: 4 captures kept after a single lost edge``) and the equivalence of
the ECO netlist with the patched RTL (``Verdict: EQUIVALENT``). The hand-off views, written
from the ECO database, passed every read-back check.

The release bars leave out the extra bench, so mutant 112 (a peak memory's read enable held
high) survived there beside 90 and 99, as in r14: 100% of all mutants and 85% of the control
mutants were caught.

Not run: the kit's extra DRC rules on the ECO layout (they ran on release 1.0 in r15), and
density, as before.
