r07: whole sign-off of the clean build
======================================

The sign-off command ran in full on the routed layout of r06 (commit 0c3db21) in 16 minutes,
after the project's own scan, reset, clock and TopMetal2 checks had passed. Every check passed
but ``record``, which failed because ``runs/signoff.csv`` did not exist yet. A second whole run
on the same layout wrote that file with ``--record`` and ended in ``SIGNOFF PASS ortler_nbm:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Excerpt of the report:

::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    figures: bench_search_cycles=2163 synth_cells=1.2355e+05 power_mw=174.41 setup_slack_ns=0.31035 hold_slack_ns=0.03856

=====================================  ======================
Figure                                 Value
=====================================  ======================
setup slack, func, slow corner         +0.310 ns
hold slack, worst (shift, fast)        +0.039 ns
clock latency, worst mean (scan)       2.275 ns
clock skew                             0.386 ns
port skew                              0.175 ns
clock-pin slew (typical)               61 ps
power, workload                        174.4 mW
static drop, worst rail                1.37 mV (0.11%)
utilization                            62.2%
coverage, lines and branches           99.6%, 99.0%
mutants, all and control               96.7%, 85.0%
=====================================  ======================

What the run left out or estimated, as its notes say:

- The kit's extra DRC rules were not run (``[decks] extra_rules = false``, the release set for
  a design of over 10,000 cells), and density was not checked, because the block has no fill
  layers of its own.
- The ``rtl`` check proved 51,355 of 53,521 compare points; the other 2,166, in the lanes'
  rotator products, rest on 20,000 random cycles.
- Power comes from a run without cell delays, so glitch power is left out. The drop was
  computed at the 1,066 feed points of ``signoff/power_sources.toml``.
- No bench run toggles ``scan_clk``; shift mode is covered by the project's scan shift check.
- Four mutants survived: the root gate's test enable stuck at 0 and an SRAM read enable stuck
  at 1 during writes, which do not show at the ports in functional mode, and two in the
  bridges' answer logic, which only add a wait state. The verification chapter lists them.
