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

The routed layout of release 4.1 (run r27), drawn by `make figure` with a
[larger copy](doc/figures/layout_large.png): the capture buffers in the south-west, the peak,
hypothesis and beam tables along the north edge, the history stack in the east, the eight lane
regions between them, cells coloured by unit, spare-cell clusters as black dots, and the
`core_clk` trunk from the root mux through the root gate and the eight lane gates. The
[change's picture](doc/figures/eco.png) shows the spare cells and nets of release 4.1.

## Status

The head release is **4.1**, commit 12578b4 (run r27): release 4.0's layout made correct for
every `core_clk` from 128 to 160 MHz by a metal-only change on its spare cells. A clean clone of
commit 81174a8 with an empty `build/` and `HOME` gave **SIGNOFF PASS** by `make signoff` on
release 4.0's layout (29 passed) and on the ECO layout (30 passed), with the project's own
checks passing and both DEFs byte for byte those of the development build, **SIGNOFF PASS** by
`make signoff-release` on the ECO layout (31 passed), and the hand-off views with their
read-back. Its `make signoff` then stopped in the last step, the timing at 128 MHz, on a quoting
fault that commit 12578b4 mends; `make timing-range` then passed in the same build. The figures
below are those of run r27, from commit 4488892's development build of the same layout.

| Release | Commit | `core_clk` | What it is | Runs |
| --- | --- | --- | --- | --- |
| 1.0 | f2cc92c | 128 MHz | first release | r12, r14 |
| 1.1 | f1c6e30 | 128 MHz | release 1.0 with a watchdog limit of six, made as an ECO | r17, r18 |
| 2.0 | d3cd868 | 128 MHz | derivative with fewer registers, spare cells and a derived outline | r22 |
| 2.1 | 0841fe2 | 128 MHz | WITHDRAWN and REVISION, metal-only on 20 spare cells of release 2.0 | r23, r24 |
| 3.0 | ac673cc | 128 MHz | lane and bank clock gates, 76.77 mW against 174.87 mW | r25 |
| 4.0 | b4b23e4 | 160 MHz | release 3.0 at 6.25 ns | r26 |
| 4.1 | 12578b4 | 128 to 160 MHz | `CTRL.WATCHDOG`, wake hold of 31, memory keep of 4, metal-only on 56 spare cells of release 4.0 | r27 |

The [releases document](doc/releases.rst) gives each release's changes, clean checkout, lock
and rebuild command; the [integration notes](doc/integration.rst) give the hand-off views and
what each release changes for the chip.

## Targets

| Target | Limit | Release 4.1 | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 128 to 160 MHz from one layout | signed off at 6.25 ns; timed at 7.8125 ns | r27 sign-off, timing range |
| Setup slack, func, slow corner, 0.23 ns uncertainty, 5% OCV | >= 0 | +0.091 ns at 6.25 ns (`hist_mem1` read, as in release 4.0); +1.653 ns at 7.8125 ns | r27 sign-off, timing range |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.096 ns (fast corner), the same at both periods | r27 sign-off, timing range |
| Clock gate enables, recovery and removal, every corner | >= 0 | gate setup +1.013 ns at 6.25 ns and +2.575 ns at 7.8125 ns, gate hold +0.315 ns; recovery +1.594 and +3.157 ns; removal +0.196 ns | r27 timing range |
| Change's new paths and flip-flops | >= 0; skew to the `CTRL` bank | setup +0.241 ns, hold +0.102 ns; flip-flops -0.094 to +0.092 ns from the bank (slow) | r27 ECO paths, clock check |
| Watchdog at 128 / 160 MHz, every synchronizer late | running clock kept, single lost edge withdrawn | `WATCHDOG` 0 / 1: margins 6.51 and 2.60 ns / 4.95 and 8.85 ns; unit bench fails exactly where the bounds predict | r27 counts, watchdog margins |
| AHB read of a running core, worst case, every synchronizer late | OKAY before the timeout (220 ns) | 208.44 ns derived at 128 MHz; 197.17 ns in the answer-time bench | r27 counts, answer-time check |
| AHB access to a stopped or reset domain | ERROR within 16 fabric cycles | 16 cycles worst at both clocks | r27 bench at both clocks, answer-time check |
| Patched bench at 7.8125 ns (`WATCHDOG` 0) and 6.25 ns (1) | every run passes | 12 of 12 each, on the patched RTL and the ECO netlist | r27 `make ci` |
| Metal-only change | no cell added, removed, resized or moved; base layers, placement, trees frozen | 56 spare cells, 17 rewired, 0 cells changed, 127 nets routed again, frozen check 9 of 9 | r27 sign-off, ECO stage |
| Core insertion delay, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.571 ns (slow), 1.651 (typical), 1.134 (fast) | r27 clock check |
| Sample, fabric, scan insertion, on the sign-off's parasitics | <= 2.7 ns | 0.855, 0.733, 2.613 ns (slow) | r27 clock check |
| Skew per domain, on the sign-off's parasitics | <= 0.6 ns | 0.301 core, 0.149 sample, 0.017 fabric, 0.301 scan (slow) | r27 clock check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,162 cycles (13.5 us at 160 MHz, 16.9 us at 128 MHz) | r27 sign-off (bench) |
| Capture done to first registered read data | <= one sample cycle + 7 core cycles | 56.20 ns at 6.25 ns | r27 latency check |
| Workload power, typical corner | <= 139.896 mW | 87.69 mW | r27 sign-off |
| Static IR drop per rail | <= 3% | 0.110% (1.32 mV) | r27 sign-off |
| Cell area, utilization, outline | <= 6% over release 3.0; 62%; <= 6.4 mm2 | 2,273,276 um2 (+1.7%); 62.1%; 3,126 x 1,954 um, 6.108 mm2 | r27 sign-off |
| Cells | about 105,000 planned | 119,566 synthesized (patched RTL); 139,577 placed with the spares | r27 sign-off |
| Spare cells after the change | a cluster with free cells within 200 um of every point | 1,814 of 1,870 free in 85 clusters, farthest point 190.0 um | r27 ECO checks |
| Router and DRC deck violations, LVS, antenna | 0, clean | 0, 0, clean, 0 | r27 sign-off |
| Signal layers | Metal1 to Metal5, no TopMetal2 | met | r27 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.61%, 98.95% | r27 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 90.0%, 75.0%; survivors 28 and 94 proved equal, 0, 12, 97 and 109 caught by the unit checks, 90 and 100 listed | r27 sign-off, mutant targets |
| `REVISION` | 0x0000_0401 | read by the patched bench at both clocks | r27 bench |
| Scan chains | 16, each in one clock tree | 14 core, 1 sample, 1 fabric; shift through every chain of the ECO netlist; the 4 new flip-flops in none | r27 scan check |

Figures marked clock check, timing range, ECO paths, ECO checks, latency check, scan check,
counts, watchdog margins and answer-time check come from the project's own scripts and
documents, on the same layout and the sign-off's parasitics where they read a layout; the
others come from the sign-off command.

## Closed

- The whole RTL at full size, the bit-exact model and the self-checking bench, passing on the
  RTL and on the synthesized, routed and ECO netlists; the flow from synthesis to GDS, rebuilt
  by `make` from committed files.
- The whole sign-off of release 4.0's layout and of the ECO layout, with the project's own
  checks: scan shift through every chain, reset, clock trees on the sign-off's parasitics,
  TopMetal2, floorplan and spares, capture latency, the hand-off views and both netlists
  proved equal to their RTL.
- Release 4.1: the counts against other clocks at 128, 160 and 184.3 MHz before any RTL change,
  the WATCHDOG field, the wake hold of 31 and the memory keep of four, the change on 56 spare
  cells with base layers, placement and clock trees frozen, and the timing at 7.8125 ns.
- Every case of the [design reviews](doc/design_review.rst) (R1 to R13, S1 to S7, D1 to D5, E1
  to E5, F1 to F5, G1 to G5 and H1 to H4) with its test or run.

## Open

Each is given with its figures in the releases document (section Open at release 4.1).

- The answer-time bench reaches row spacings of 12 to 13 cycles at 128 MHz, inside release
  4.0's hold, so the need for the wake hold and the memory keep rests on the derived counts.
  The wake hold's blocked-edge and stale-bit cases are argued, not simulated at the top level.
- The four new flip-flops are in no scan chain, the frozen check's list is tied to one build
  of release 4.0, and the spare choice moves with small changes of its weights.
- The sign-off's own bench counts no RTL assertion, so control mutant 97 survives it while the
  simulator and the peak port check catch it; 90 and 100 stay listed, 0, 12 and 109 are caught
  only by unit checks, 28 and 94 are proved equal.
- The project's timing of output ports reads 0.06 to 0.22 ns below the sign-off's.
- The sign-off's extraction can read a net in pieces where five shapes meet (the route stage
  routes such nets again); the scan clock's margin rests on measures of the tree builder.
- Some banks are not gated and synthesis's gating is off; the flow's SPEF puts more
  capacitance on clock nets than the sign-off's; glitch power and density are not checked, and
  the kit's extra DRC rules were not run on releases 3.0 to 4.1; the cell count is over the
  requirements' 105,000.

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
scan, reset, TopMetal2 and hand-off checks. `make ci` has not been timed in a clean clone since
release 4.1's patched copy left it.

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
| `eco/` | release 4.1's RTL, model, bench and unit bench changes as patches, and its change in spare cells |
| `tests/` | test inputs, unit benches, proofs and the project's own checks with their failing cases |
| `constraints/`, `flow/` | `func.sdc` and `shift.sdc`; one Tcl script a layout stage and the layout checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the drop analysis's feed points |
| `runs/` | the [table of runs](runs/index.rst) and a record of each run that decided something |
