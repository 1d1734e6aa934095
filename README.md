# Ortler-NBM

**Release 3.0** is commit ac673cc (run r25). It draws **76.77 mW** on the sign-off's workload,
56% below release 2.1's 174.87 mW, with the function, ports, pin order, SRAMs, outline and
register map of release 2.1: each lane's datapath and 25 register banks outside the lanes run on
clock gates. A clean checkout of it, with an empty `build/` and `HOME`, rebuilt
the layout by `make signoff` in 18.4 minutes and gave **SIGNOFF PASS** (`ortler_nbm`, 30
passed, with the power goal of at most 139.896 mW and the recorded figures), with the project's
own checks passing and the same DEF as the development run; `make signoff-release` passed the
release bars (SIGNOFF PASS, 13.2 minutes), and `make ci` passed in another clean clone in 15.9
minutes. The commits after ac673cc are records and documents; `make ci` on commit ef81bf2 passed
in a clean clone in 23.0 minutes with the same DEF.

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 at 128 MHz (slow corner, 1.08 V, 125 C). In each receive slot that the terminal leaves
idle it captures 1,024 complex samples of a candidate beam, correlates them against the beam's
32-symbol unique word over a timing window and up to 16 Doppler hypotheses in eight correlator
lanes, keeps the peaks and a filtered history of 64 beams in eleven SRAMs, ranks the beam and
sends one 64-bit report a search. It has four clocks (`core_clk`, `smp_clk`, `fab_clk`,
`scan_clk`), two modes (`func`, `shift`) and one hardened level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of release 3.0 (commit ac673cc, run r25), drawn by `make figure`
together with a [larger copy](doc/figures/layout_large.png): capture buffers in the south-west,
the peak, hypothesis and beam tables along the north edge, the history stack in the east with
each filter's datapath in the channel under its memory, and the eight lane regions between them.
Cells are coloured by unit, and logic that synthesis left unnamed takes the unit of its
neighbours. The 85 spare-cell clusters are the black dots. The `core_clk` trunk runs from the
root mux on the west edge through the root gate in the channel between the lane columns and is
drawn down six buffer levels; the eight lane gates stand in the same channel. Supply straps and
signal routing are left out.

## Status

Release 3.0 is a derivative of release 2.1 that recovers power by clock gating, laid out again on
the release 2.0 outline (run r25):

- Release 2.1's change is part of `rtl/`, the bench, the model and the unit benches; the bench
  of release 2.1 is locked, and it gives the power activity and judges the function.
- The power budget of release 2.1 (plan, section Power budget, `make power-budget`) put 119 of
  its 174.9 mW in the lanes, which were busy in 28% of the workload's cycles and clocked in all.
- Each lane's NCO, rotator, correlator line, metric and peak select run on the lane's own gate,
  open from its table load and first sample to its last result. The gated lane is proved equal
  to release 2.1's at its ports under the capture reader's protocol, which the lane asserts in
  every simulation, and run beside it on random passes with its gated edges counted while idle
  (`make lane-check`; verification chapter, section Release 3.0).
- 25 banks of 17 to 600 registers in peak merge, search control, report output, scheduler and
  the configuration registers that load on one enable have a gate of their own in the RTL; each
  gated unit is proved equal to release 2.1's (`make equiv-units`), and the equivalence check
  proves the routed netlist equal to the RTL. Every new gate takes `scan_en` as test enable, the
  root gate keeps `test_mode`, and `make clock-gate-check` checks that on the routed netlist.
  Synthesis's own gating is left off, since the equivalence check found no proof for its gates.
- The floorplan and tree stages find every gate by tracing, place the lane gates beside the root
  gate, balance every gated subtree and stop on a gate that they do not handle; spare flip-flops
  take the root gate's or a root mux's clock by rule (plan, section Clock gating). The core mux
  takes `scan_clk` straight from its pin, which keeps the scan clock's insertion below 2.7 ns
  behind the deeper tree.
- Lanes fell from 119.0 to 45.1 mW, the gated banks from 13.2 to 3.2 mW and the core tree
  behind the gates from 29.5 to 15.5 mW; the search still takes 2,159 cycles. Setup slack is
  +0.265 ns against 2.1's +0.240, and the core tree is 0.59 ns deeper (r25).

Release 2.1 added STATUS.WITHDRAWN, its clearing strobe CTRL.CLEAR_WITHDRAWN and the REVISION
register (0x0000_0201) to release 2.0 as a metal-only change on 20 spare cells of the release 2.0
layout (runs r23, r24). The change was written as patches that `make` applied to a copy of the
sources, made on the routed database by `make eco` with every other net held, and signed off
with the rest of the layout frozen. It now stands in the sources, and the stage is rebuilt from
its commit.

Release 2.0 is a derivative of release 1.1 with the same function, ports, pin edges and order
and the same eleven SRAMs, laid out again (run r22):

- Release 1.1's watchdog change is part of `rtl/` and `tb/`, and `make edge-loss-check` keeps
  its test: `stop_restart` must fail with release 1.0's watchdog limit.
- Registers that repeated another or held a constant left the RTL, and synthesis keeps only the
  749 copies of lane registers, one a lane, by name (run r20). Synthesis gives 120,373 cells
  and 1,829,991 um2 against release 1.1's 123,657 and 1,867,008; the RTL is proved equal to
  release 1.1's at its ports by the equivalence check. The lanes barely shrink, because the
  per-lane copies stay: a shared copy cost setup after the tree.
- 85 clusters of spare cells (1,870 cells, 27,760 um2, 1.29% of the cell area) stand within
  200 um of every point of the rows and in every unit's region, inputs tied, flip-flops on a
  leaf of their domain's tree (plan, section Spare cells). Release 2.1 uses 20 of them, and
  every point still lies within 191.5 um of a cluster with free cells.
- The flow's estimates and extraction count the vias at the LEF's 20 ohm a cut instead of the
  platform's 2 ohm, so the flow's and the hand-off's parasitics agree with the sign-off's in
  resistance within 0.4%, and every clock sink within 12 ps (run r19, r22).
- The history carry logic sits in fences in the channels of its memories, which empties the
  crowded mouth between `hist_mem2` and `hist_mem1` and raises the placement's own estimate of
  `core_clk` to +0.297 ns, and the tree builder is given its cells (run r21).
- The outline is derived from the placed derivative: the fullest lane fence at 79.5% with its
  spares sets the die to 3,104 x 1,945 um (6.037 mm2, 1.60:1) at 62.2% utilization, where a die
  scaled to 62% would overfill that fence (plan, section Outline).

Without its spares the release 2.0 layout had 2.0% less cell area than release 1.1; with them
0.8% less (r22). At the head, `make handoff` writes the hand-off views (GDS, LEF, Liberty at each
corner and mode, netlists, SPEF and SDC) of release 3.0 with a file `RELEASE` that names the
release and its commit, and the [integration notes](doc/integration.rst) say what each covers,
what the chip must provide and what changed for it in releases 2.0, 2.1 and 3.0 (the new
registers, the clock gates that the chip's test and clock teams must know of, and how software
and the views identify the release).

Each release is rebuilt from its own commit:

| Release | Commit | Runs | Rebuilt by |
| --- | --- | --- | --- |
| 1.0 | f2cc92c | r12, r14 | `git checkout f2cc92c && make signoff` |
| 1.1 | f1c6e30 | r17, r18 | `git checkout f1c6e30 && make signoff signoff-release` (both layouts, the ECO's last) |
| 2.0 | d3cd868 | r22 | `git checkout d3cd868 && make signoff signoff-release` |
| 2.1 | 0841fe2 | r23, r24 | `git checkout 0841fe2 && make signoff signoff-release` (both layouts, the ECO's last) |
| 3.0 | ac673cc | r25 | `git checkout ac673cc && make signoff signoff-release` |

Each release is judged against the lock of its time. The testbench, its test cases and an
open pending list were locked after release 1.1, and the bench of release 2.1 with a pending
list of one row `*` after release 2.1. Under the current lock, `signoff lock` fails on the
commits of releases 1.0, 1.1, 2.0 and 2.1, because their `tb/` holds an earlier bench (1.1 and
2.1 carry their bench changes as patches).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Workload power, typical corner, the sign-off's workload run | <= 139.896 mW (20% below release 2.1's 174.870) | 76.77 mW, of it 16.2 mW in the clock network | r25 sign-off |
| Setup slack, func, slow corner (1.08 V, 125 C), 0.23 ns uncertainty, 5% OCV | >= 0 | +0.265 ns (release 2.1: +0.240) | r25 sign-off |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.059 ns (fast corner) | r25 sign-off |
| Clock gate enables, setup at the slow and hold at the fast corner | >= 0 | +1.402 ns, +0.364 ns, worst of 34 gates | r25 gate paths |
| Recovery and removal on every reset tree, both corners | >= 0 | +3.146 ns recovery (slow), +0.222 ns removal (fast), met | r25 sign-off |
| Core reset release reaches every lane and SRAM control on one edge | one core cycle | released by one register, recovery +3.146 ns against 7.81 ns | r25 sign-off |
| Sample and fabric setup slack, slow corner | >= 0 | +17.2 ns, +5.7 ns | r25 route stage |
| Core insertion delay from the pin, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.472 ns (slow), 1.626 (typical), 1.161 (fast) | r25 clock check |
| Sample, fabric insertion, on the sign-off's parasitics | <= 2.7 ns | 1.020 ns, 0.737 ns (slow) | r25 clock check |
| Scan clock insertion in shift mode, all sinks, on the sign-off's parasitics | <= 2.7 ns | 2.545 ns (slow) | r25 clock check |
| Skew per domain, gated and free sinks together, on the sign-off's parasitics | <= 0.6 ns | 0.278 core, 0.150 sample, 0.014 fabric, 0.288 scan (slow); 0.198 core (typical) | r25 clock check |
| Port registers from the mean clock arrival | <= 0.5 ns core, 0.6 fabric | 0.073 ns, 0.008 ns (slow) | r25 sign-off |
| Clock-pin slew at the typical corner | <= 150 ps | 56 ps worst over every register and SRAM clock pin | r25 clock check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,159 cycles (release 2.1: 2,159) | r25 sign-off (bench) |
| Capture done (last sample written) to first registered read data | <= 87.24 ns | 62.45 ns | r25 latency check |
| AHB access to a stopped or reset domain ends in ERROR | <= 16 fabric cycles | 16 cycles worst (`ahb_errors`, `idle_reset`, `reset_min`, `stop_restart`) | r25 sign-off (bench) |
| Stopping and restarting each domain in every order loses and repeats no report | none lost or repeated | 33 captures stopped in 7 orders and by 1, 2 and 3 lost `smp_clk` edges, every report word against the model (`stop_restart`); release 1.0's limit fails it on a single lost edge | r25 sign-off (bench), edge-loss check |
| A domain reset drops only the search in progress | one search | passes (`core_reset`, `smp_reset`, `fab_reset`, `idle_reset`, `reset_min`) | r25 sign-off (bench) |
| Static IR drop per rail | <= 3% | 0.091% (1.09 mV) at 76.8 mW | r25 sign-off |
| Utilization | 62% | 62.1%, set by the fullest lane fence | r25 sign-off |
| Outline | about 1.6:1, long side south, <= 6.05 mm2; derived die | die 3,104 x 1,945 um (1.60:1), 6.037 mm2 (goal 6.0373 mm2) | r25 sign-off |
| Cells | about 105,000 planned | 115,475 synthesized at 8 lanes (plan corrected); 136,150 placed with the spares | r25 |
| Spare cells | a cluster within 200 um of every point, one in every unit's region, 1 to 1.5% of the cell area | 86 clusters, farthest point 191.9 um, every region, 1.33%; flip-flops on the root gate's or a root mux's output, none behind another gate | r25 floorplan check |
| Router and DRC deck violations, LVS | 0 | 0, 0, clean | r25 sign-off |
| Antenna violations | 0 | 0 | r25 sign-off |
| Signal layers, TopMetal2 | Metal1 to Metal5, no TopMetal2 | met; no TopMetal2 shape | r25 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.6%, 99.0% | r25 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 85%; the missed mutant of the full set and one of the three missed control mutants are proved to change no port of the block | r25 sign-off, mutant proofs |
| Scan chains | 16, each in one clock tree | 14 core, 1 sample, 1 fabric; shift check passes through every gate | r25 scan check |

Figures marked clock check, floorplan check, scan check, latency check and gate paths come from
the project's own scripts on the same layout; the others come from the sign-off command. The
clock check and the gate paths read the parasitics that the sign-off extracted. The SRAM timing
rests on the kit's Liberty views, which are characterized per corner.

### RTL freeze

The RTL froze at commit eb4cabf and was changed once more (commits 456dcc1 and 58df345,
merged at e96d033) for review case S4 (the heartbeat, the grant echo, the watchdog and the
withdrawal of a split capture) and for the capture latency target (`filled` on the edge that
writes the last sample), each with its reason in the commit and in the design review table.
Release 1.0 froze it again, and release 1.1 changed one constant of the scheduler. Release 2.0
changes the registers that repeated another or held a constant (run r20), proved equal to the
release 1.1 RTL at the ports, and freezes it again with the derived outline (plan, section
Outline). Release 2.1's change entered the RTL after its release. Release 3.0 changes the lane
(its gated clock, the drain flag and the protocol assertions) and the five units that gained bank
gates, and wires `scan_en` to them; each is shown equal to release 2.1's unit at its ports.

### Closed

- The whole RTL at full size (8 lanes, 11 SRAMs), the bit-exact reference model and the
  self-checking testbench with 12 runs, which pass on the RTL and, under the sign-off command,
  on the synthesized and routed netlists from random and all-ones starts.
- Review case S4: a capture that a `smp_clk` stop, a stop of the core or a sample reset may
  have split is discarded, and the search is tuned and captured again under the same number
  (reset and clock-stop specification, section Interrupted captures; `stop_restart`).
- The capture latency counted from the `smp_clk` edge that writes the last sample.
- The SRAM enable rule and the root gate's test enable, each shown by a bench check.
- The flow from synthesis through floorplan, scan (16 chains), power grid, placement, spare
  cells, clock trees, routing and GDS, rebuilt by `make` from committed files.
- The whole sign-off of the routed layout (run r22) and the project's own checks: scan shift
  through every chain, no unknown control output after reset, insertion and skew of every tree,
  no TopMetal2 shape and the kit's TM2.bR, the floorplan, spare-cell and scan targets, capture
  latency, and the hand-off views with their read-back.
- The design review's findings R1 to R13, S1 to S7, D1 to D5, E1 to E5 and F1 to F5, each with its test
  or run (`doc/design_review.rst`).
- Review case S7 in release 1.1: every `smp_clk` stop during a grant, down to one lost edge, is
  withdrawn and captured again; `stop_restart` removes one, two and three edges and fails with
  release 1.0's limit (`make edge-loss-check`).
- The registers that synthesis kept only for the pairing by name: removed from the RTL or
  freed, but for the 749 lane copies kept by name for timing (r20).
- Spare cells for metal-only changes, counted by the floorplan check (r22).
- The flow's parasitics: the via resistance that made the clock nets a fifth of the sign-off's
  resistance (r16) is corrected in every stage (r19).
- The crowding at the `hist_mem2`/`hist_mem1` mouth is gone (r21, r22).
- The clock check on the sign-off's parasitics at every corner and mode.
- The kit's extra DRC rules on the release layout: `make signoff-extra` in the clean checkout
  of d3cd868 gave SIGNOFF PASS with every marker database empty (r22, 43.5 minutes). The
  committed configuration leaves them out for their time, as the release bars do above 10,000
  cells.
- Release 2.1's STATUS.WITHDRAWN, CTRL.CLEAR_WITHDRAWN and REVISION, specified in the interface
  manual, learnt by the model and checked by the patched bench and unit benches, which fail on
  the release 2.0 RTL (r23).
- The metal-only change of release 2.1 on 20 spare cells, proved equal to the patched RTL by the
  stage and by the equivalence check, signed off with the layout of release 2.0 frozen but for
  the spares and the registers that they feed, with the own checks on the ECO layout (r24).
- Mutant 99 of release 2.0, caught by the sample count check of `ahb_errors`; mutant 111 and
  mutant 3 of the release 2.1 draw, each proved equal at the ports by `make mutant-proofs`
  (r23, r24).
- The design review's cases E1 to E5 of the release 2.1 plan, each with its test or run.
- The kit's extra DRC rules on the release 2.1 layout: `make signoff-extra` gave SIGNOFF PASS
  with every marker database of its 862 rules empty (r24, 49.1 minutes, on the development
  build of the same layout).
- Release 2.1's change in the sources: the WITHDRAWN flag is now an ordinary register of
  `config_regs`, stitched into a scan chain like the others.
- The power budget of release 2.1 by unit and by kind, with the saving of each measure, before
  any RTL change (plan, section Power budget).
- Release 3.0's lane gates and bank gates, the function shown unchanged at the ports of the lane
  and of each gated unit, the gates' test enables on `scan_en`, the trees balanced across gated
  and free sinks, the spare flip-flops clocked by rule, and 76.77 mW against the goal of
  139.896 mW (r25).
- The design review's cases F1 to F5 of the release 3.0 plan, each with its test or run.
- Mutant 95 of the release 3.0 draw (`smp_first` of the capture reader never reset), proved by
  `make mutant-proofs` to change no port of the block (r25).

### Open

- The placement's own estimate of `core_clk` is -0.537 ns again (release 2.0: +0.297), on a
  compare chain of peak merge's select stages, where size-1 buffers of synthesis drive long
  nets. `flow/slack_pending` lists `place_setup_core_clk` with that reason for the placement's
  slack gate; the repair after the tree closes it (+0.267 ns after routing, r25).
- The history unit's banks are not gated: behind gates its registers at the east edge became the
  latest sinks and took the scan clock's insertion to 2.806 ns against 2.7. The capture reader
  and banks narrower than 16 bits or without an enable are not gated either, and synthesis's own
  gating is off, since the equivalence check found no proof for its gates (r25).
- The function of the gated lane rests on the capture reader's protocol, which the lane asserts
  in every simulation and the lane's proof assumes; the lane's proof cuts its arithmetic, which
  the side-by-side bench covers. The block is not proved equal to release 2.1 in one proof
  (verification chapter, section Release 3.0).
- No mutant of the sign-off's draw holds a gate open longer; the lane bench's count of gated
  edges while idle catches one for the lanes, and `make equiv-units` one for a bank gate where the
  extra edges load a new value, but no such mutant was drawn (r25).
- The sign-off's extraction read the scan enable net `net5080` split in two although the router
  and the GDS join it, so the route stage routes it once more without timing
  (`flow/reroute_nets`); a change of the netlist that renames it stops the stage (r25).
- The flow's SPEF agrees with the sign-off's in resistance within 0.4%, but it has 6% more
  capacitance on the clock nets from the router's pin access shapes, so on release 3.0's layout
  clock sinks arrive up to 15.2 ps later than on the sign-off's at the slow corner, 8.5 ps at
  the typical and 4.8 ps at the fast corner; the 10 ps aim is missed at the slow corner, where
  worst hold differs by 10.4 ps, and worst setup differs by up to 33 ps in shift mode, with over
  25 ns of slack (r25, `make parasitics-check`).
- Three control mutants survive the sign-off of release 3.0 (85% caught, limit 70%, r25): 90
  and 100 in the bridges' answer logic, which no truthful port rule shows (design review, case
  E5), and 95, which `make mutant-proofs` proves to change no port but the sign-off's own proof
  does not decide. Mutant 28 of the full set (mutant 3 of release 2.1's) is proved equal by
  `make mutant-proofs` and still counted (96.7% caught). 2,174 of 52,310 compare points of the RTL
  check rest on random cycles (r25).
- The search path check of `tests/unit/ctrl_a`, which no target runs, reports 252 mismatches on
  release 2.1's RTL and the head's alike; it stays a listed miss.
- The watchdog's margin against the synchronizer (0.33 core cycles for a lost edge, 0.83 for a
  running clock) is derived in the specification and in the model's `watchdog_withdraws`, not
  simulated: RTL simulation resolves no synchronizer late, so the bench passes with a limit of
  five, six or seven alike (r17). The rule assumes `core_clk` no more than 3.9% below 128 MHz
  while a grant is open.
- The cell count, 115,475 at eight lanes, is 10% over the requirements' 105,000; the plan's
  planned size is corrected, since eight is the fewest lanes that meet the cycle budget. The
  lanes set the die, so utilization is 62.1% rather than 62%.
- A discard and a clearing write in the same core cycle are placed only by the unit bench of
  `config_regs`; the top level cannot place them (r23).
- The power check's activity comes from a run without cell delays, so glitch power is left out
  of the 76.77 mW, as it was of release 2.1's figure.
- Density is not checked, since the block adds no fill layers.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the unit benches, the gated lane beside release 2.1's and
its proof against it (`make lane-check`, `make lane-proof`), the project's own check tests, the
top-level bench with coverage and mutants under the sign-off command, every bench run under the
simulator with the SRAM pin rules (`make bench-sim`), the edge-loss check (`stop_restart` on a
copy of the RTL with release 1.0's watchdog limit, which must fail on a single lost edge), the
mutant proofs, the gated units' proofs against release 2.1's (`make equiv-units`), the outline
check (the
committed outline must be what the derivation gives), synthesis, the whole flow through detailed
routing and GDS, the early sign-off on the placed layout, the layout and floorplan checks with
the spare-cell count, the slack gates after placement and routing, the clock and TopMetal2
checks, the scan shift and reset checks and the clock gates' test pins on the routed netlist,
the hand-off views with their read-back checks, and equivalence of the routed netlist with the
RTL. It took 15.9 minutes on 15 cores in a clean clone of commit ac673cc with an empty `HOME`,
while a sign-off ran beside it (run r25); release 2.1's took 21.0 (r24).

`make handoff` writes the views that the chip reads (GDS, LEF abstract, Liberty models, netlists,
SPEF and SDC) of the head's layout into `build/handoff` and checks that they read back. The integration notes list
them.

`make clock-check` times every clock tree in both modes at the three corners on the route
stage's extraction, scaled for each corner as the sign-off scales it (`final_slow.spef`,
`final.spef`, `final_fast.spef`), and fails where a corner's SPEF is missing. `CLOCK_LAYOUT`
names another routed layout by its path without the extension, and `CLOCK_SPEF_DIR` a sign-off
output's `parasitics` folder, whose SPEF files are then read instead.

`make gate-paths` gives the worst setup and hold slack into the enable of every clock gate, by
kind of gate, at each corner on the sign-off's parasitics (`GATE_SPEF_DIR`), and `make
clock-gate-check` checks that the routed netlist's gates take `scan_en` as test enable, but the
root gate, which takes `test_mode`.

`make parasitics-check` compares the route stage's SPEF of a routed layout (`CLOCK_LAYOUT`) with
a sign-off's parasitics folder (`CLOCK_SPEF_DIR`) at each corner: resistance and capacitance
over the clock and all signal nets, each clock sink's arrival, insertion, skew and the worst
setup and hold slack. It fails beyond 10 ps unless `PARASITICS_REPORT_ONLY=1`.

`make power-budget` splits a sign-off's power by unit and by kind and estimates what clock gates
could save of it (the plan's section Power budget). It reads the sign-off's power folder
`POWER_DIR` (by default `build/signoff/power`) and the layout `POWER_DEF`, runs the workload
test under the simulator with a probe on every register of that layout, and writes
`build/power/budget.txt`.

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the project's own checks
and the whole sign-off (`signoff/ortler_nbm.toml`), with the clock check and the gate paths on
the sign-off's parasitics, and writes the drop analysis's feed points first (`make
power-sources`).
`make signoff-release` runs the release bars, and `make signoff-extra` the whole sign-off with
the kit's extra DRC rules, which the committed configuration leaves out for their time (about
an hour on one core). `make outline` measures a placed and globally routed layout into
`flow/outline.json` and derives `flow/outline.tcl` from it. `make figure` draws the layout
picture above, `make congestion` sums the global route's crowding by region and draws it, and
`make kept-registers` compares the committed synthesis with one that keeps every constant or
equal register.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the design and is the project's sign-off;
- the team's synthesis, layout, simulation and equivalence tools, listed with their versions
  and steps in [tools/README.rst](tools/README.rst);
- OpenROAD (pictures and some checks), KLayout with its Python module, Verilator, ImageMagick,
  Python 3 with NumPy and pytest, Z3 (the change's proof), Yosys and SymbiYosys (the mutant
  proofs);
- the IHP SG13G2 kit in `$PDK_ROOT` and the IHP platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan, the interface manual, units, resets and clock stops, verification, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/lib` holds the SRAM, clock and synchronizer wrappers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases` |
| `tests/` | test inputs, unit benches, mutant proofs, the register activity probes of the power budget and the project's own checks with their failing cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script a layout stage, the GDS stream-out, the layout checks and the power budget |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the locked limits and the drop analysis's feed points |
| `runs/` | the table of runs and a record of each run that decided something |
