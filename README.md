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

The routed layout of release 5.2 (run r31), drawn by `make figure` with a
[larger copy](doc/figures/layout_large.png): the capture buffers in the south-west, the peak,
hypothesis and beam tables along the north edge, the history stack in the east, the eight lane
regions between them, cells coloured by unit, spare-cell clusters as black dots, and the
`core_clk` trunk from the root mux through the root gate and the eight lane gates.

## Status

The head release is **5.2**, commit 4141746 (run r31): release 5.1 with the AHB port mended for
a block reset whose ports rise in steps, laid out anew on the same outline and pins. A clean
clone of that commit with an empty `build/` and `HOME` gave **SIGNOFF PASS** by `make signoff`
(29 passed, the lock included) with every project's own check passing to the end of the recipe,
and a DEF byte for byte that of the development build. The release bars do not pass: `make
signoff-release` gave SIGNOFF FAIL on the mutants alone, since it counts the locked bench alone,
which catches 13 of the 20 control mutants of the draw (65%, bar 70%). The figures below are
those of the clean run. The commits after 4141746 change documents, records, the layout pictures
and one comment of the Makefile.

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
| 5.2 | 4141746 | 128 to 160 MHz | AHB port mended for a block reset in steps, laid out anew; release bars open (control mutants) | r31 |

The [releases document](doc/releases.rst) gives each release's changes, clean checkout, lock
and rebuild command; the [integration notes](doc/integration.rst) give the hand-off views and
what each release changes for the chip.

## Targets

| Target | Limit | Release 5.2 | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 128 to 160 MHz from one layout | signed off at 6.25 ns; timed at 7.8125 ns | r31 sign-off, timing range |
| Setup slack, func, slow corner, 0.23 ns uncertainty, 5% OCV | >= 0 | +0.107 ns at 6.25 ns (`hist_mem0` read); +1.670 ns at 7.8125 ns | r31 sign-off, timing range |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.070 ns (fast corner, shift), the same at both periods | r31 sign-off, timing range |
| Placed layout, slow corner, ideal clocks, before the tree's repair | within 5% of the period (>= -0.31 ns) | -0.382 ns on the search control's count compare (open, listed in `flow/slack_pending`) | r31 place |
| Clock gate enables, recovery and removal, every corner | >= 0 | gate setup +0.898 ns at 6.25 ns and +2.460 ns at 7.8125 ns, gate hold +0.334 ns; recovery +1.591 and +3.153 ns; removal +0.194 ns | r31 gate paths, timing range |
| Project's timing against the sign-off at 6.25 ns | every register endpoint within 1 ps | 413,160 register endpoint figures within 0.004 ps; every port on the sign-off's reference register | r31 timing range |
| Release 4.1's four flip-flops against the `CTRL` bank | reported, in scan | -0.022 to +0.070 ns (slow), each in a core chain | r31 clock check, scan check |
| AHB access during a block reset whose ports rise in steps | ends by its 16th cycle, in ERROR or with the register's value | 4 runs of 2,904 cases (54,480 and 54,584 reads) at 128 and 160 MHz, 8 and 10 lanes, none failing; the same benches fail on release 5.1 | r31 `make ci` (unit, block-reset-release) |
| AHB access around fabric, core and sample resets | ends by its 16th cycle, the effect that its answer says | 4 runs of 16,876 accesses each, none failing; the same benches fail on release 5.0 | r31 `make ci` (unit, ahb-reset-release) |
| AHB access to a stopped or reset domain | ERROR within 16 fabric cycles | 16 cycles worst in the bench and the reset benches | r31 `make ci` |
| AHB read of a running core, worst case, every synchronizer late | OKAY before the timeout (220 ns) | 208.44 ns derived at 128 MHz; 197.17 ns in the answer-time bench; a held access forwarded by count 4 (2.81 ns left) | reset and clock-stop specification, answer-time check |
| Register access to the idle block, no synchronizer late | a read 4 to 6 data cycles at 160 MHz and 5 to 6 at 128 MHz, a write 5 to 7 and 6 to 7; late synchronizers add up to 1 (160 MHz) or 2 (128 MHz) | reads 4 to 6 and 5 to 6, writes 5 to 7 and 6 to 7 | r31 sign-off (extra bench at both clocks) |
| Bench at 7.8125 ns (`WATCHDOG` 0) and 6.25 ns (1) | every run passes | 12 of 12 each, on the RTL and the routed netlist | r31 `make ci` |
| Units that the bridge changes leave alone against release 5.0 | register for register | 9 of 9 proofs | r31 `make ci` |
| Core insertion delay, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.512 ns (slow) | r31 clock check |
| Sample, fabric, scan insertion, on the sign-off's parasitics | <= 2.7 ns; scan with 0.1 ns left as the aim | 0.915, 0.702, 2.554 ns (slow) | r31 clock check |
| Skew per domain, on the sign-off's parasitics | <= 0.6 ns | 0.529 core (`hist_mem2`'s early clock pin), 0.149 sample, 0.013 fabric, 0.529 scan (slow) | r31 clock check |
| Hand-off SPEF against the sign-off's parasitics | every clock sink within 10 ps (aim) | 0.0 ps at all 33,536 sinks in both modes, slow corner | r31 parasitics check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,162 cycles (13.5 us at 160 MHz, 16.9 us at 128 MHz) | r31 sign-off (bench) |
| Capture done to first registered read data | <= one sample cycle + 7 core cycles | 56.20 ns at 6.25 ns | r31 latency check |
| Workload power, typical corner | <= 139.896 mW | 86.66 mW | r31 sign-off |
| Static IR drop per rail | <= 3% | 0.106% (1.27 mV) | r31 sign-off |
| Cell area, utilization, outline | <= 6% over release 3.0; 62%; release 4.1's die and pins | 2,278,828 um2 (+2.0%); 62.2%; 3,126 x 1,954 um, 6.108 mm2, all 283 pins as in release 4.1 | r31 sign-off, pin check |
| Cells | about 105,000 planned | 119,775 synthesized; 140,211 placed with the spares | r31 sign-off |
| Router and DRC deck violations, LVS, antenna | 0, clean | 0, 0, clean, 0 | r31 sign-off |
| Kit's extra DRC rules | clean | clean (SIGNOFF PASS, 30 passed; 91 minutes) | r31 `make signoff-extra` |
| Signal layers | Metal1 to Metal5, no TopMetal2 | met | r31 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.49%, 97.94% | r31 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 90.0%, 75.0% with the extra bench; 65.0% control by the locked bench alone, which the release bars count (open) | r31 sign-off |
| `REVISION` | 0x0000_0401 | read by the bench at both clocks | r31 bench |
| Scan chains | 16, each in one clock tree | 14 core (1,149 or 1,150), 1 sample (248), 1 fabric (153); shift through every chain | r31 scan check |

Figures marked place, clock check, timing range, parasitics check, pin check, latency check, scan
check and answer-time check come from the project's own scripts and documents, on the same
layout and the sign-off's parasitics where they read a layout; the others come from the
sign-off command. The counts and their margins are derived in the reset and clock-stop
specification.

## Closed

- The whole RTL at full size, the bit-exact model and the self-checking bench, passing on the
  RTL and on the synthesized and routed netlists; the flow from synthesis to GDS, rebuilt by
  `make` from committed files.
- The whole sign-off of the release 5.2 layout (SIGNOFF PASS) with every project's own check:
  scan shift through every chain, reset, clock trees and hand-off parasitics on the sign-off's
  parasitics, TopMetal2, floorplan, pins and spares, capture latency, gate enables, the routed
  netlist proved equal to the RTL, and the timing at 7.8125 ns; the kit's extra DRC rules.
- Release 5.2: no AHB access is forwarded into a bridge end that the block reset still holds, so
  a read made while the block reset holds after the fabric and sample resets have ended ends in
  ERROR or is served with the register's value (`tb_block_reset`, which fails on release 5.1);
  the register access latency in the interface manual derived and bounded at both clocks; the
  hand-off SPEF extracted as the sign-off extracts, every clock arrival equal; a spare tie net
  that the sign-off's extraction read in pieces routed another way by the route stage.
- Release 5.1's mends around fabric, core and sample resets (`tb_ahb_reset`,
  `tb_capture_answer`, which fail on release 5.0), with the units that the bridge changes leave
  alone proved equal to release 5.0's.
- Every case of the [design reviews](doc/design_review.rst) (R1 to R13, S1 to S7, D1 to D5, E1
  to E5, F1 to F5, G1 to G5, H1 to H4, I1 to I5, J1 to J5 and K1) with its test or run.

## Open

Each is given with its figures in the releases document (section Open at release 5.2).

- The release bars: the locked bench catches 13 of the 20 control mutants of the draw (65%, bar
  70%). Two survivors add one fabric cycle to core accesses (97, 100), which the locked bench
  does not bound; the extra bench `ahb_latency_tb` catches them, but a release counts the locked
  bench alone. None of the survivors in the AHB slave and the capture unit (90, 92, 97, 100) was
  caught by the locked bench in 480 runs of its tests with other seeds.
- The placed layout reads -0.382 ns on the search control's count compare, past the 5% target;
  the repair after the tree closes it (`flow/slack_pending`).
- The route stage draws a crowded point another way only on a spare cell; a functional net
  drawn the same way twice is left to the sign-off's parasitics check.
- The block-reset term of the fabric side's core forward changes no case that the simulator can
  show; the core's own reset status holds the core end in every simulated order.
- The answer-time bench reaches row spacings of 12 to 13 cycles at 128 MHz, inside release
  4.0's hold, so the need for the wake hold and the memory keep rests on the derived counts.
- The sign-off's own bench counts no RTL assertion, so control mutant 98 (`sw_hold` held at 0)
  survives it while the simulator and the peak port check catch it; 90 stays listed and 94 is
  proved equal by the mutant proofs.
- A sample reset that asserts within a register's setup window of the sample end's accept can
  load a status word or refusal partly from before and partly after the reset, for a read that
  is then taken again; reset-domain crossings are argued, not checked.
- Some banks are not gated and synthesis's gating is off; glitch power and density are not
  checked; the cell count is over the requirements' 105,000.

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
scan, reset, pin, TopMetal2 and hand-off checks, the AHB reset benches on release 5.0's RTL and
the block reset benches on release 5.1's, where they must fail, and the proof of the units that
the bridge changes leave alone against release 5.0's RTL. In a clean clone of commit 4141746 with
an empty `HOME` it took 16.8 minutes on 15 cores, its layout lane 15.0 and its checks lane 16.7,
while a whole sign-off ran beside it (run r31).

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
