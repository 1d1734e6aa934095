# Ortler-NBM

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 for a core clock of 128 to 160 MHz (slow corner, 1.08 V, 125 C). In each receive slot
that the terminal leaves idle it captures 1,024 complex samples of a candidate beam, correlates
them against the beam's 32-symbol unique word over a timing window and up to 16 Doppler
hypotheses in eight correlator lanes, keeps the peaks and a filtered history of 64 beams in
eleven SRAMs, ranks the beam and sends one 64-bit report a search. It has four clocks
(`core_clk`, `smp_clk`, `fab_clk`, `scan_clk`), two modes (`func`, `shift`) and one hardened
level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The routed layout of release 5.0 (run r29), drawn by `make figure` with a
[larger copy](doc/figures/layout_large.png): the capture buffers in the south-west, the peak,
hypothesis and beam tables along the north edge, the history stack in the east, the eight lane
regions between them, cells coloured by unit, spare-cell clusters as black dots, and the
`core_clk` trunk from the root mux through the root gate and the eight lane gates.

## Status

The head release is **5.0**, commit f5851ea (run r29): release 4.1's function written into the
sources and laid out anew on release 4.1's outline and pins, so that the chip takes it in
release 4.1's place. A clean clone of commit f5851ea with an empty `build/` and `HOME` gave
**SIGNOFF PASS** by `make signoff` (29 passed, the lock included) with the project's own checks
passing, and its DEF was byte for byte that of the development build. In the same clone `make
signoff-release` gave **SIGNOFF PASS** at the release bars (30 passed, the record included), and
`make handoff`, in another clean clone of that commit, wrote the views with `RELEASE` naming
release 5.0 and read them back. `make signoff-extra` in the first clone gave **SIGNOFF PASS** (30 passed) with
the kit's extra DRC rules clean. The figures below are those of the clean run.

| Release | Commit | `core_clk` | What it is | Runs |
| --- | --- | --- | --- | --- |
| 1.0 | f2cc92c | 128 MHz | first release | r12, r14 |
| 1.1 | f1c6e30 | 128 MHz | release 1.0 with a watchdog limit of six, made as an ECO | r17, r18 |
| 2.0 | d3cd868 | 128 MHz | derivative with fewer registers, spare cells and a derived outline | r22 |
| 2.1 | 0841fe2 | 128 MHz | WITHDRAWN and REVISION, metal-only on 20 spare cells of release 2.0 | r23, r24 |
| 3.0 | ac673cc | 128 MHz | lane and bank clock gates, 76.77 mW against 174.87 mW | r25 |
| 4.0 | b4b23e4 | 160 MHz | release 3.0 at 6.25 ns | r26 |
| 4.1 | 12578b4 | 128 to 160 MHz | `CTRL.WATCHDOG`, wake hold of 31, memory keep of 4, metal-only on 56 spare cells of release 4.0 | r27 |
| 5.0 | f5851ea | 128 to 160 MHz | release 4.1 in the sources, laid out anew on its outline and pins | r28, r29 |

The [releases document](doc/releases.rst) gives each release's changes, clean checkout, lock
and rebuild command; the [integration notes](doc/integration.rst) give the hand-off views and
what each release changes for the chip.

## Targets

| Target | Limit | Release 5.0 | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 128 to 160 MHz from one layout | signed off at 6.25 ns; timed at 7.8125 ns | r29 sign-off, timing range |
| Setup slack, func, slow corner, 0.23 ns uncertainty, 5% OCV | >= 0 | +0.203 ns at 6.25 ns (`hist_mem1` read); +1.766 ns at 7.8125 ns | r29 sign-off, timing range |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.098 ns (fast corner), the same at both periods | r29 sign-off, timing range |
| Placed layout, slow corner, ideal clocks, before the tree's repair | within 5% of the period (>= -0.31 ns) | +0.073 ns (release 4.0: -3.461 ns) | r29 place |
| Clock gate enables, recovery and removal, every corner | >= 0 | gate setup +1.026 ns at 6.25 ns and +2.589 ns at 7.8125 ns, gate hold +0.276 ns; recovery +0.794 and +2.356 ns; removal +0.212 ns | r29 gate paths, timing range |
| Project's timing against the sign-off at 6.25 ns | every register endpoint within 1 ps | 412,470 register endpoint figures within 0.004 ps; every port on the sign-off's reference register, within 0.002 ps | r29 timing range |
| Release 4.1's four flip-flops against the `CTRL` bank | reported, in scan | -0.032 to +0.090 ns (slow), each in a core chain | r29 clock check, scan check |
| Watchdog at 128 / 160 MHz, every synchronizer late | running clock kept, single lost edge withdrawn | `WATCHDOG` 0 / 1: margins 6.51 and 2.60 ns / 4.95 and 8.85 ns; unit bench fails exactly where the bounds predict | r27 counts, watchdog margins |
| AHB read of a running core, worst case, every synchronizer late | OKAY before the timeout (220 ns) | 208.44 ns derived at 128 MHz; 197.17 ns in the answer-time bench | r27 counts, answer-time check |
| AHB access to a stopped or reset domain | ERROR within 16 fabric cycles | 16 cycles worst | answer-time check, bench |
| Bench at 7.8125 ns (`WATCHDOG` 0) and 6.25 ns (1) | every run passes | 12 of 12 each, on the RTL and the routed netlist | r29 `make ci` |
| Units against release 4.1's patched RTL | register for register, the wake hold cut | 13 of 13 proofs | r29 `make ci` |
| Core insertion delay, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.285 ns (slow) | r29 clock check |
| Sample, fabric, scan insertion, on the sign-off's parasitics | <= 2.7 ns; scan with 0.1 ns left as the aim | 1.023, 0.662, 2.330 ns (slow) | r29 clock check |
| Skew per domain, on the sign-off's parasitics | <= 0.6 ns | 0.323 core, 0.156 sample, 0.015 fabric, 0.323 scan (slow) | r29 clock check |
| Hand-off SPEF against the sign-off's parasitics | every clock sink within 10 ps (aim) | -6.7 to +8.7 ps at the slow corner | r29 parasitics check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,162 cycles (13.5 us at 160 MHz, 16.9 us at 128 MHz) | r29 sign-off (bench) |
| Capture done to first registered read data | <= one sample cycle + 7 core cycles | 56.20 ns at 6.25 ns | r29 latency check |
| Workload power, typical corner | <= 139.896 mW | 87.09 mW | r29 sign-off |
| Static IR drop per rail | <= 3% | 0.089% (1.06 mV) | r29 sign-off |
| Cell area, utilization, outline | <= 6% over release 3.0; 62%; release 4.1's die and pins | 2,297,422 um2 (+2.8%); 62.5%; 3,126 x 1,954 um, 6.108 mm2, all 283 pins as in release 4.1 | r29 sign-off, pin check |
| Cells | about 105,000 planned | 119,604 synthesized; 142,279 placed with the spares | r29 sign-off |
| Spare cells | a cluster within 200 um of every point of the rows | 86 clusters, 1,892 cells, farthest point 190.0 um | r29 floorplan check |
| Router and DRC deck violations, LVS, antenna | 0, clean | 0, 0, clean, 0 | r29 sign-off |
| Kit's extra DRC rules | clean | clean (SIGNOFF PASS, 30 passed; DRC 102 minutes) | r29 `make signoff-extra` |
| Signal layers | Metal1 to Metal5, no TopMetal2 | met | r29 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.61%, 98.95% | r29 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 90.0%, 75.0%; survivors 28 and 94 proved equal, 0, 12, 97 and 109 caught by the unit checks, 90 and 100 listed | r29 sign-off, mutant targets |
| `REVISION` | 0x0000_0401 | read by the bench at both clocks | r29 bench |
| Scan chains | 16, each in one clock tree | 14 core (1,149 or 1,150), 1 sample (244), 1 fabric (127); shift through every chain | r29 scan check |

Figures marked place, clock check, timing range, gate paths, parasitics check, floorplan check,
pin check, latency check, scan check, counts, watchdog margins and answer-time check come from
the project's own scripts and documents, on the same layout and the sign-off's parasitics where
they read a layout; the others come from the sign-off command. The counts and their margins
are derived in the reset and clock-stop specification and hold for release 5.0's RTL, which
release 4.1's proves equal to outside the wake hold.

## Closed

- The whole RTL at full size, the bit-exact model and the self-checking bench, passing on the
  RTL and on the synthesized and routed netlists; the flow from synthesis to GDS, rebuilt by
  `make` from committed files.
- The whole sign-off of the release 5.0 layout, with the project's own checks: scan shift
  through every chain, reset, clock trees on the sign-off's parasitics, TopMetal2, floorplan,
  pins and spares, capture latency, the hand-off views and their SPEF, the routed netlist
  proved equal to the RTL, and the timing at 7.8125 ns; the release bars and the kit's extra
  DRC rules.
- Release 5.0: release 4.1's function in the sources, proved unit by unit against release 4.1's
  patched RTL; the wake hold on one clock with its blocked-edge and stop cases simulated; the
  four flip-flops of release 4.1 in scan; the placed timing fixed where it arose, in placement;
  the scan clock's margin from the tree's design; the project's timing within 1 ps of the
  sign-off on every register endpoint.
- Every case of the [design reviews](doc/design_review.rst) (R1 to R13, S1 to S7, D1 to D5, E1
  to E5, F1 to F5, G1 to G5, H1 to H4 and I1 to I5) with its test or run.

## Open

Each is given with its figures in the releases document (section Open at release 5.0).

- The answer-time bench reaches row spacings of 12 to 13 cycles at 128 MHz, inside release
  4.0's hold, so the need for the wake hold and the memory keep rests on the derived counts.
  No proof covers the wake hold itself, which the proof against release 4.1 cuts on both sides.
- The placed timing meets its target with the flow's seed; two other placer seeds read -0.087
  and -0.728 ns.
- The sign-off's own bench counts no RTL assertion, so control mutant 97 survives it while the
  simulator and the peak port check catch it; 90 and 100 stay listed, 0, 12 and 109 are caught
  only by unit checks, 28 and 94 are proved equal.
- The sign-off's extraction can read a net in pieces where five shapes meet (the route stage
  routes such nets again). Some banks are not gated and synthesis's gating is off; glitch power
  and density are not checked; the cell count is over the requirements' 105,000.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in two lanes side by side at pinned thread counts, the model's tests, the unit
benches, the unit comparisons and proofs against earlier releases, the top-level bench with
coverage and mutants under the sign-off command, the bench under the simulator at 7.8125 ns
(`WATCHDOG` 0) and 6.25 ns (`WATCHDOG` 1) and on release 4.0's RTL, where it must fail on
`REVISION` and `WATCHDOG` alone, the edge-loss, watchdog margin and answer-time checks, the mutant
proofs and survivor checks, and the tests of the project's own checks. It also builds the layout
through routing and GDS, proves the routed netlist equal to the RTL, runs the gate-level bench of
the routed netlist at both clock periods and the spare-cell stage on its trial change with the
stage's refusal tests, and runs the early sign-off and the layout, floorplan, spare, slack, clock,
scan, reset, pin, TopMetal2 and hand-off checks, and the proof of every unit against release
4.1's patched RTL. In a clean clone of commit 66a0174 with an empty `HOME` it took 20.3 minutes
on 15 cores, its layout lane 20.1 and its checks lane 18.3, while the kit's extra DRC rules of
another run took four of the cores (run r29).

| Command | What it does |
| --- | --- |
| `make signoff` | rebuilds the layout and signs it off (`signoff/ortler_nbm.toml`) with the own checks, the clock check and gate paths on the sign-off's parasitics, and the layout's timing at 7.8125 ns with the four flip-flops that release 4.1 added (`make timing-range`) |
| `make signoff-release` | the release bars on the routed layout |
| `make signoff-extra` | the whole sign-off with the kit's extra DRC rules |
| `make handoff` | the views that the chip reads, of the routed layout, with `RELEASE` naming the release, and their read-back |
| `make bench-range`, `make gatesim` | the bench at 7.8125 and 6.25 ns on the RTL and on the routed netlist |
| `make eco`, `make eco-check-tests` | a metal-only change on the spare cells of the routed layout, by default the trial change in `tests/cases`, which is never released, and the stage's refusal tests |
| `make timing-range` | the layout's own timing at 6.25 and 7.8125 ns in both modes at every corner on a sign-off's parasitics |
| `make figure` | the layout picture |

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the design and is the project's sign-off
- the team's synthesis, layout, simulation and equivalence tools, listed with their versions
  and steps in [tools/README.rst](tools/README.rst)
- OpenROAD, KLayout with its Python module, Verilator, ImageMagick, Python 3 with NumPy and
  pytest, Z3, Yosys and SymbiYosys
- the IHP SG13G2 kit in `$PDK_ROOT` and the IHP platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | plan, interface manual, units, resets and clock stops, verification, integration notes, design review, releases |
| `rtl/`, `tb/`, `model/` | SystemVerilog (one module a file), the top-level bench, the bit-exact model |
| `eco/` | the script that applies a change's patches to a copy of the sources for the spare-cell stage |
| `tests/` | test inputs, unit benches, proofs and the project's own checks with their failing cases |
| `constraints/`, `flow/` | `func.sdc` and `shift.sdc`; one Tcl script a layout stage and the layout checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the drop analysis's feed points |
| `runs/` | the [table of runs](runs/index.rst) and a record of each run that decided something |
