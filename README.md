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

The routed layout of release 5.1 (run r30), drawn by `make figure` with a
[larger copy](doc/figures/layout_large.png): the capture buffers in the south-west, the peak,
hypothesis and beam tables along the north edge, the history stack in the east, the eight lane
regions between them, cells coloured by unit, spare-cell clusters as black dots, and the
`core_clk` trunk from the root mux through the root gate and the eight lane gates.

## Status

The head release is **5.1**, commit fbcf3e5 (run r30): release 5.0 with the AHB port mended
around domain resets, laid out anew on the same outline and pins. A clean clone of that commit
with an empty `build/` and `HOME` gave **SIGNOFF PASS** by `make signoff` (29 passed, the lock
included), with a DEF byte for byte that of the development build, and `make signoff-extra` in
the same clone gave **SIGNOFF PASS** (30 passed) with the kit's extra DRC rules clean. The
release bars do not pass:
`make signoff-release` counts the locked bench alone, which catches 13 of the 20 control mutants
of release 5.1's draw (65%, bar 70%), since three new ones (a redundant tag compare and two that
add one fabric cycle to core accesses) lie where that bench cannot reach. The project's own
checks pass but one: the hand-off SPEF's clock arrivals reach +10.6 ps against the sign-off's
parasitics, over the aim of 10 ps at 23 of 33,534 sinks. The figures below are those of the clean
run.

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
| 5.1 | fbcf3e5 | 128 to 160 MHz | AHB port mended around domain resets, laid out anew; release bars open (control mutants) | r30 |

The [releases document](doc/releases.rst) gives each release's changes, clean checkout, lock
and rebuild command; the [integration notes](doc/integration.rst) give the hand-off views and
what each release changes for the chip.

## Targets

| Target | Limit | Release 5.1 | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 128 to 160 MHz from one layout | signed off at 6.25 ns; timed at 7.8125 ns | r30 sign-off, timing range |
| Setup slack, func, slow corner, 0.23 ns uncertainty, 5% OCV | >= 0 | +0.067 ns at 6.25 ns (`hist_mem2` read); +1.630 ns at 7.8125 ns | r30 sign-off, timing range |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.071 ns (fast corner), the same at both periods | r30 sign-off, timing range |
| Placed layout, slow corner, ideal clocks, before the tree's repair | within 5% of the period (>= -0.31 ns) | +0.140 ns | r30 place |
| Clock gate enables, recovery and removal, every corner | >= 0 | gate setup +0.790 ns at 6.25 ns and +2.353 ns at 7.8125 ns, gate hold +0.360 ns; recovery +1.814 and +3.377 ns; removal +0.192 ns | r30 gate paths, timing range |
| Project's timing against the sign-off at 6.25 ns | every register endpoint within 1 ps | 413,094 register endpoint figures within 0.004 ps; every port on the sign-off's reference register | r30 timing range |
| Release 4.1's four flip-flops against the `CTRL` bank | reported, in scan | -0.006 to +0.088 ns (slow), each in a core chain | r30 clock check, scan check |
| AHB access around fabric, core and sample resets | ends by its 16th cycle, the effect that its answer says | 4 runs of 16,876 accesses each at 128 and 160 MHz, 8 and 10 lanes, none failing; the same benches fail on release 5.0 | r30 `make ci` (unit, ahb-reset-release) |
| AHB access to a stopped or reset domain | ERROR within 16 fabric cycles | 16 cycles worst in the bench and the reset benches | r30 `make ci` |
| AHB read of a running core, worst case, every synchronizer late | OKAY before the timeout (220 ns) | 208.44 ns derived at 128 MHz; 197.17 ns in the answer-time bench; a held access forwarded by count 4 (2.81 ns left) | reset and clock-stop specification, answer-time check |
| Register access to the idle block | 4 to 6 data cycles a read at 160 MHz, 6 to 7 a write | met | r30 sign-off (extra bench) |
| Bench at 7.8125 ns (`WATCHDOG` 0) and 6.25 ns (1) | every run passes | 12 of 12 each, on the RTL and the routed netlist | r30 `make ci` |
| Units that the change leaves alone against release 5.0 | register for register | 9 of 9 proofs | r30 `make ci` |
| Core insertion delay, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.491 ns (slow) | r30 clock check |
| Sample, fabric, scan insertion, on the sign-off's parasitics | <= 2.7 ns; scan with 0.1 ns left as the aim | 0.824, 0.748, 2.531 ns (slow) | r30 clock check |
| Skew per domain, on the sign-off's parasitics | <= 0.6 ns | 0.336 core, 0.021 sample, 0.032 fabric, 0.336 scan (slow) | r30 clock check |
| Hand-off SPEF against the sign-off's parasitics | every clock sink within 10 ps (aim) | -5.9 to +10.6 ps at the slow corner, 23 sinks beyond 10 ps (open) | r30 parasitics check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,162 cycles (13.5 us at 160 MHz, 16.9 us at 128 MHz) | r30 sign-off (bench) |
| Capture done to first registered read data | <= one sample cycle + 7 core cycles | 56.20 ns at 6.25 ns | r30 latency check |
| Workload power, typical corner | <= 139.896 mW | 87.43 mW | r30 sign-off |
| Static IR drop per rail | <= 3% | 0.112% (1.35 mV) | r30 sign-off |
| Cell area, utilization, outline | <= 6% over release 3.0; 62%; release 4.1's die and pins | 2,284,315 um2 (+2.2%); 62.2%; 3,126 x 1,954 um, 6.108 mm2, all 283 pins as in release 4.1 | r30 sign-off, pin check |
| Cells | about 105,000 planned | 119,394 synthesized; 140,451 placed with the spares | r30 sign-off |
| Router and DRC deck violations, LVS, antenna | 0, clean | 0, 0, clean, 0 | r30 sign-off |
| Kit's extra DRC rules | clean | clean (SIGNOFF PASS, 30 passed; 73 minutes) | r30 `make signoff-extra` |
| Signal layers | Metal1 to Metal5, no TopMetal2 | met | r30 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.49%, 97.93% | r30 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 90.0%, 75.0% with the extra bench; 65.0% control by the locked bench alone, which the release bars count (open) | r30 sign-off |
| `REVISION` | 0x0000_0401 | read by the bench at both clocks | r30 bench |
| Scan chains | 16, each in one clock tree | 14 core (1,149 or 1,150), 1 sample (247), 1 fabric (153); shift through every chain | r30 scan check |

Figures marked place, clock check, timing range, parasitics check, pin check, latency check, scan
check and answer-time check come from the project's own scripts and documents, on the same
layout and the sign-off's parasitics where they read a layout; the others come from the
sign-off command. The counts and their margins are derived in the reset and clock-stop
specification.

## Closed

- The whole RTL at full size, the bit-exact model and the self-checking bench, passing on the
  RTL and on the synthesized and routed netlists; the flow from synthesis to GDS, rebuilt by
  `make` from committed files.
- The whole sign-off of the release 5.1 layout (SIGNOFF PASS) with the project's own checks
  but the hand-off SPEF's aim: scan shift through every chain, reset, clock trees on the
  sign-off's parasitics, TopMetal2, floorplan, pins and spares, capture latency, gate enables,
  the routed netlist proved equal to the RTL, and the timing at 7.8125 ns; the kit's extra DRC
  rules.
- Release 5.1: the access in the first fabric cycle after `fab_rst_n` rises served with its
  wait state, fabric clock running or restarted; a held access forwarded only while its answer
  can come before the timeout, so every access ends by its 16th cycle and an access answered
  ERROR takes no effect; the bridge handshakes kept through a fabric reset and the sample end's
  answer through a sample reset. Each case is tested by the unit benches `tb_ahb_reset` and
  `tb_capture_answer`, which fail on release 5.0 (`make ahb-reset-release`), and the units that
  the change leaves alone are proved equal to release 5.0's.
- Every case of the [design reviews](doc/design_review.rst) (R1 to R13, S1 to S7, D1 to D5, E1
  to E5, F1 to F5, G1 to G5, H1 to H4, I1 to I5 and J1 to J5) with its test or run.

## Open

Each is given with its figures in the releases document (section Open at release 5.1).

- The release bars: the locked bench catches 13 of the 20 control mutants of release 5.1's
  draw (65%, bar 70%). The tag compare of the sample bridge no longer changes an answer (92), and
  two mutants add one fabric cycle to core accesses (97, 100), which the locked bench does not
  bound; the extra bench `ahb_latency_tb` catches those two, but a release counts the locked
  bench alone. None of the four survivors in the AHB slave and the capture unit (90, 92, 97,
  100) was caught by the locked bench in 480 runs of its tests with other seeds.
- The hand-off SPEF's clock arrivals lie within -5.9 and +10.6 ps of the sign-off's
  parasitics, over the aim of 10 ps at 23 sinks, so `make parasitics-check` and with it `make
  signoff` end in an error after the sign-off.
- The answer-time bench reaches row spacings of 12 to 13 cycles at 128 MHz, inside release
  4.0's hold, so the need for the wake hold and the memory keep rests on the derived counts.
- The sign-off's own bench counts no RTL assertion, so control mutant 98 (`sw_hold` held at 0)
  survives it while the simulator and the peak port check catch it; 90 stays listed and 94 is
  proved equal by the mutant proofs.
- A sample reset that asserts within a register's setup window of the sample end's accept can
  load a status word or refusal partly from before and partly after the reset, for a read that
  is then taken again; reset-domain crossings are argued, not checked.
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
scan, reset, pin, TopMetal2 and hand-off checks, the AHB reset benches on release 5.0's RTL,
where they must fail, and the proof of the units that the change leaves alone against release
5.0's RTL. In a clean clone of commit aafaf80 with an empty `HOME` it took 19.7 minutes on 15
cores, its layout lane 19.4 and its checks lane 19.5, while a whole sign-off ran beside it
(run r30).

| Command | What it does |
| --- | --- |
| `make signoff` | rebuilds the layout and signs it off (`signoff/ortler_nbm.toml`, with the extra benches) with the own checks, the clock check, hand-off parasitics and gate paths on the sign-off's parasitics, and the layout's timing at 7.8125 ns with the four flip-flops that release 4.1 added (`make timing-range`) |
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
