r14: release 1.0 from a clean checkout
======================================

Release 1.0 is commit f2cc92c. A clean clone of it, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff`` and then ``make signoff-release`` at 4 threads a tool:

============================================  ==========  ========================================
Step                                          Time        Result
============================================  ==========  ========================================
synthesis, flow to GDS, own checks, sign-off  21.7 min    ``SIGNOFF PASS ortler_nbm: 30 passed``
release bars (``--release``)                  13.5 min    ``SIGNOFF PASS ortler_nbm: 30 passed``
hand-off views and their read-back            12 s        every check passed
============================================  ==========  ========================================

The rebuilt layout is the layout of r12: its DEF and routed netlist equal those of the flow run
of r12 line for line, apart from their headers, so every figure of r12 holds for the release.
The own checks of ``make signoff`` passed: scan shift through the 16 chains (2,406 shifts,
30,769,438 bits compared), no unknown control output after reset on the RTL and the routed
netlist, the clock check (24 limits), no TopMetal2 shape, and the capture latency (62.45 ns
against 87.24 ns). In the same clone's build, the hand-off views were written and read back.

Excerpt of the release run::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_search_cycles=2159 ... setup_slack_ns=0.27252 hold_slack_ns=0.065032
    SIGNOFF PASS ortler_nbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave out the extra bench, so the SRAM pin rules did not run there and mutant
112 (a peak memory's read enable held high) survived beside 90 and 99: 100% of all mutants and
85% of the control mutants were caught, against 100% and 90% with the extra bench in r12. The extra DRC rules are left out of a release of this size; they ran in r15.

``make ci`` passed in another clean clone of the same commit in 17.1 minutes, with an empty
``HOME``, through ``.ci/run``.
