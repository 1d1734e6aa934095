# Ortler-NBM

**Release 2.1** is commit 0841fe2 (runs r23, r24). It adds STATUS.WITHDRAWN, its clearing
strobe CTRL.CLEAR_WITHDRAWN and the REVISION register (0x0000_0201) to release 2.0, as a
metal-only change on 20 spare cells of the release 2.0 layout: no cell is added, removed, moved
or resized. A clean checkout of it, with an empty `build/` and `HOME`, rebuilt both layouts by
`make signoff` in 33.8 minutes and gave **SIGNOFF PASS** on each (`ortler_nbm`, release 2.0,
30 passed; `ortler_nbm-eco`, release 2.1, 31 passed), with the project's own checks passing on
both; `make signoff-release` passed the release bars on the ECO configuration, and `make ci`
passed in another clean clone in 21.0 minutes. Every build gave the same DEFs byte for byte.
The commits after 0841fe2 are records and documents, and a clean-up of the spare-cell stage
that writes the same change; `make ci` on commit d65d272 passed in a clean clone in 23.0 minutes
with the same DEFs.

Since then release 2.1's change is part of `rtl/`, the bench, the model and the unit benches,
and the head builds one layout from it afresh. Release 3.0, a derivative that recovers power by
clock gating with the function, ports, SRAMs and outline of release 2.1, is in progress; the
figures below are those of release 2.1 until its run record replaces them.

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 at 128 MHz (slow corner, 1.08 V, 125 C). In each receive slot that the terminal leaves
idle it captures 1,024 complex samples of a candidate beam, correlates them against the beam's
32-symbol unique word over a timing window and up to 16 Doppler hypotheses in eight correlator
lanes, keeps the peaks and a filtered history of 64 beams in eleven SRAMs, ranks the beam and
sends one 64-bit report a search. It has four clocks (`core_clk`, `smp_clk`, `fab_clk`,
`scan_clk`), two modes (`func`, `shift`) and one hardened level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of release 2.1 (commit 0841fe2, run r24), drawn by `make figure`
together with a [larger copy](doc/figures/layout_large.png): capture buffers in the south-west,
the peak, hypothesis and beam tables along the north edge, the history stack in the east with
each filter's datapath in the channel under its memory, and the eight lane regions between them.
Cells are coloured by unit, and logic that synthesis left unnamed takes the unit of its
neighbours. The 85 spare-cell clusters are the black dots. The `core_clk` trunk runs from the
root mux on the west edge through the root gate in the channel between the lane columns and is
drawn down six buffer levels. Supply straps and signal routing are left out. The picture of the
change of release 2.1 on its spare cells is drawn by `make eco-figure` at commit 0841fe2.

## Status

Release 2.1 is the release 2.0 layout with one change made in metal (runs r23, r24):

- The change was written as patches in `eco/` that `make` applied to a copy of the sources: the
  RTL, the model, the bench and the unit benches. After the release the patches were applied to
  the sources themselves, and the change's stage left the head; it is rebuilt from its commit.
- `make eco` found the signals that the change reads in the routed release 2.0 database by
  their function, takes the nearest free spare cells whose pins no other net's wire covers, and
  routes only the 50 changed nets with every other net held (plan, section Metal-only change).
  It proves the result equal to the synthesized patched RTL and refuses a layout without the
  patch; the equivalence check proves the routed ECO netlist equal to the patched RTL.
- The ECO's sign-off (`signoff/ortler_nbm_eco.toml`) keeps the ports, netlist, pins and their
  order, outline, placement, base layers and clock tree of release 2.0, with an `except` for
  the 20 spares and the 4 registers that they feed, and goals of no cell added, removed,
  resized or moved and 50 nets rerouted. Every sign-off figure equals release 2.0's but the
  wire (+5,078 um), the power (+0.003 mW) and the timing of the new paths, whose worst setup
  slack is +0.415 ns and hold +0.303 ns against the block's +0.240 and +0.080 ns (r24).
- The patched bench fails on the release 2.0 RTL in exactly the runs that meet the change, each
  first on a message of the change, and passes on the patched RTL (`make eco-bench-release`,
  r23). The release hand-off views come from the ECO database.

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

Without its spares the layout has 2.0% less cell area than release 1.1; with them 0.8% less.
Setup slack is 32 ps below release 1.1's, limited by a peak memory's read path (r22).
At the head, `make handoff` writes the hand-off views (GDS, LEF, Liberty at each corner and
mode, netlists, SPEF and SDC) from the release 2.1 database, and the [integration
notes](doc/integration.rst) say what each covers, what the chip must provide and what changed
for it in releases 2.0 and 2.1 (the new registers and how software identifies the release).

Each release is rebuilt from its own commit:

| Release | Commit | Runs | Rebuilt by |
| --- | --- | --- | --- |
| 1.0 | f2cc92c | r12, r14 | `git checkout f2cc92c && make signoff` |
| 1.1 | f1c6e30 | r17, r18 | `git checkout f1c6e30 && make signoff signoff-release` (both layouts, the ECO's last) |
| 2.0 | d3cd868 | r22 | `git checkout d3cd868 && make signoff signoff-release` |
| 2.1 | 0841fe2 | r23, r24 | `git checkout 0841fe2 && make signoff signoff-release` (both layouts, the ECO's last) |

Each release is judged against the lock of its time. The testbench, its test cases and an
open pending list were locked after release 1.1, and the bench of release 2.1 with a pending
list of one row `*` after release 2.1. Under the current lock, `signoff lock` fails on the
commits of releases 1.0, 1.1, 2.0 and 2.1, because their `tb/` holds an earlier bench (1.1 and
2.1 carry their bench changes as patches).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), 0.23 ns uncertainty, 5% OCV | >= 0 | +0.240 ns (release 1.1: +0.273); the change's paths +0.415 ns | r24 sign-off, ECO paths |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.080 ns (fast corner); the change's paths +0.303 ns | r24 sign-off, ECO paths |
| Recovery and removal on every reset tree, both corners | >= 0 | +1.545 ns recovery (slow), +0.195 ns removal (fast), met | r24 sign-off |
| Core reset release reaches every lane and SRAM control on one edge | one core cycle | released by one register, recovery +1.545 ns against 7.81 ns | r24 sign-off |
| Sample and fabric setup slack, slow corner | >= 0 | +16.5 ns, +5.6 ns | r22 route stage |
| Core insertion delay from the pin, on the sign-off's parasitics | <= 3.0 ns | 1.882 ns (slow), 1.240 (typical), 0.890 (fast) | r24 clock check |
| Sample, fabric insertion, on the sign-off's parasitics | <= 2.7 ns | 1.076 ns, 0.742 ns (slow) | r24 clock check |
| Scan clock insertion in shift mode, all sinks, on the sign-off's parasitics | <= 2.7 ns | 2.072 ns (slow) | r24 clock check |
| Skew per domain, on the sign-off's parasitics | <= 0.6 ns | 0.239 core, 0.145 sample, 0.015 fabric, 0.243 scan (slow); 0.164 core (typical) | r24 clock check |
| Port registers from the mean clock arrival | <= 0.5 ns core, 0.6 fabric | 0.026 ns, 0.009 ns (slow) | r24 sign-off |
| Clock-pin slew at the typical corner | <= 150 ps | 53 ps worst over every register and SRAM clock pin | r24 clock check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,159 cycles | r24 sign-off (bench) |
| Capture done (last sample written) to first registered read data | <= 87.24 ns | 62.45 ns | r24 latency check |
| AHB access to a stopped or reset domain ends in ERROR | <= 16 fabric cycles | 16 cycles worst (`ahb_errors`, `idle_reset`, `reset_min`, `stop_restart`) | r24 sign-off (bench) |
| Stopping and restarting each domain in every order loses and repeats no report | none lost or repeated | 33 captures stopped in 7 orders and by 1, 2 and 3 lost `smp_clk` edges, every report word against the model (`stop_restart`); release 1.0's limit fails it on a single lost edge | r24 sign-off (bench), edge-loss check |
| A domain reset drops only the search in progress | one search | passes (`core_reset`, `smp_reset`, `fab_reset`, `idle_reset`, `reset_min`) | r24 sign-off (bench) |
| Static IR drop per rail | <= 3% | 0.10% (1.18 mV) at 174.9 mW | r24 sign-off |
| Utilization | 62% | 62.2%, set by the fullest lane fence | r24 sign-off |
| Outline | about 1.6:1, long side south, <= 6.05 mm2; derived die | die 3,104 x 1,945 um (1.60:1), 6.037 mm2 (goal 6.0373 mm2) | r24 sign-off |
| Cells | about 105,000 planned | 120,373 synthesized at 8 lanes (plan corrected); 138,983 placed with 1,870 spares, unchanged by release 2.1 | r20, r22, r24 |
| Spare cells | a cluster within 200 um of every point, one in every unit's region, 1 to 1.5% of the cell area | 85 clusters, farthest point 191.3 um, every region, 1.29%; 20 cells used by release 2.1, farthest point from a cluster with free cells 191.5 um | r22, r24 floorplan check |
| Router and DRC deck violations, LVS | 0 | 0, 0, clean | r24 sign-off |
| Antenna violations | 0 | 0 | r24 sign-off |
| Signal layers, TopMetal2 | Metal1 to Metal5, no TopMetal2 | met; no TopMetal2 shape | r24 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.6%, 99.0% | r24 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 85% in the release 2.1 draw; the one missed mutant of the full set is proved equal at the ports | r24 sign-off |
| Scan chains | 16, each in one clock tree | 14 core, 1 sample, 1 fabric; shift check passes | r24 scan check |

Figures marked clock check, floorplan check, scan check, latency check and ECO paths come from
the project's own scripts on the same layout; the others come from the sign-off command. The
r24 figures are those of the release 2.1 layout, which equal release 2.0's (r22) wherever the
change does not reach. The clock
check reads the parasitics that the sign-off extracted. The SRAM timing rests on the kit's
Liberty views, which are characterized per corner.

### RTL freeze

The RTL froze at commit eb4cabf and was changed once more (commits 456dcc1 and 58df345,
merged at e96d033) for review case S4 (the heartbeat, the grant echo, the watchdog and the
withdrawal of a split capture) and for the capture latency target (`filled` on the edge that
writes the last sample), each with its reason in the commit and in the design review table.
Release 1.0 froze it again, and release 1.1 changed one constant of the scheduler. Release 2.0
changes the registers that repeated another or held a constant (run r20), proved equal to the
release 1.1 RTL at the ports, and freezes it again with the derived outline (plan, section
Outline).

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
- The design review's findings R1 to R13, S1 to S7, D1 to D5 and E1 to E5, each with its test
  or run (`doc/design_review.rst`).
- Review case S7 in release 1.1: every `smp_clk` stop during a grant, down to one lost edge, is
  withdrawn and captured again; `stop_restart` removes one, two and three edges and fails with
  release 1.0's limit (`make edge-loss-check`).
- The registers that synthesis kept only for the pairing by name: removed from the RTL or
  freed, but for the 749 lane copies kept by name for timing (r20).
- Spare cells for metal-only changes, counted by the floorplan check (r22).
- The flow's parasitics: the via resistance that made the clock nets a fifth of the sign-off's
  resistance (r16) is corrected in every stage (r19).
- The placement's own estimate of `core_clk` is positive, so `place_setup_core_clk` has left
  the pending list (r21, r22); the crowding at the `hist_mem2`/`hist_mem1` mouth is gone.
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

### Open

- Setup slack at the slow corner is +0.240 ns, 32 ps below release 1.1. The read of
  `u_peak_merge.u_peak_mem1` into its read register binds: the two clock paths part early in
  the tree, so the derate below that point counts against the read. Builds of the same
  function differ by about as much (r22).
- The flow's SPEF agrees with the sign-off's in resistance and, for every clock sink, within
  12 ps, but it has 6.9% more capacitance on the clock nets from the router's pin access shapes,
  so the 10 ps aim is met only at the fast corner (shift-mode setup differs by up to 33 ps at the
  slow corner, with over 25 ns of slack). The integration notes give the figures (r19, r22).
- Three control mutants survive the sign-off of release 2.1 (85% caught, limit 70%, r24): 90
  and 100 in the bridges' answer logic, which no truthful port rule shows (design review, case
  E5), and 111, which `make mutant-proofs` proves equal at the ports but the sign-off's own
  proof does not decide. Mutant 3 of the full set is proved equal by `make mutant-proofs`
  and still counted (96.7% caught). 2,171 of 52,274 compare points of the RTL check rest on
  random cycles (r24).
- The watchdog's margin against the synchronizer (0.33 core cycles for a lost edge, 0.83 for a
  running clock) is derived in the specification and in the model's `watchdog_withdraws`, not
  simulated: RTL simulation resolves no synchronizer late, so the bench passes with a limit of
  five, six or seven alike (r17). The rule assumes `core_clk` no more than 3.9% below 128 MHz
  while a grant is open.
- The cell count, 120,373 at eight lanes, is 15% over the requirements' 105,000; the plan's
  planned size is corrected, since eight is the fewest lanes that meet the cycle budget. The
  lanes set the die, so utilization is 62.2% rather than 62%.
- The spare flip-flop that holds WITHDRAWN is in no scan chain, so scan can neither load nor
  observe it: a stuck-at-0 on its output and the faults of the logic that reaches only its input
  are not covered (verification chapter, section Release 2.1).
- The configuration registers spread over 270 x 570 um, so three gates of the change lie more
  than 200 um from the centre of the pins that they connect; the change's paths keep +0.415 ns
  of setup slack or more (r24).
- A discard and a clearing write in the same core cycle are placed only by the patched unit
  bench of `config_regs`; the top level cannot place them (r23).
- Recovery at the slow corner fell from +2.48 to +1.545 ns on the block reset's way to the
  west-edge tune registers; the path was read, its cause in the placement not traced (r22).
- Density is not checked, since the block adds no fill layers.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the unit benches, the lane's side-by-side bench and proof
against the release 2.1 lane (`make lane-check`, `make lane-proof`), the project's own check
tests, the
top-level bench with coverage and mutants under the sign-off command, every bench run under
the simulator with the SRAM pin rules (`make bench-sim`), the edge-loss check (`stop_restart` on
a copy of the RTL with release 1.0's watchdog limit, which must fail on a single lost edge), the
outline check (the committed outline must be what the derivation gives), synthesis, the whole
flow through detailed routing and GDS, the early sign-off on the placed layout, the layout and
floorplan checks with the spare-cell count, the slack gates after placement and routing, the
clock and TopMetal2 checks, the scan shift and reset checks on the routed netlist, the hand-off
views with their read-back checks, and equivalence of the routed netlist with the RTL.
It took 21.0 minutes on 15 cores in a clean clone of commit 0841fe2 with an empty `HOME`,
while a sign-off ran beside it, with the change of release 2.1 made on the routed database
in the same run (run r24); release 2.0's took 15.4 (r22).

`make handoff` writes the views that the chip reads (GDS, LEF abstract, Liberty models, netlists,
SPEF and SDC) of the head's layout into `build/handoff` and checks that they read back. The integration notes list
them.

`make clock-check` times every clock tree in both modes at the three corners on the route
stage's extraction, scaled for each corner as the sign-off scales it (`final_slow.spef`,
`final.spef`, `final_fast.spef`), and fails where a corner's SPEF is missing. `CLOCK_LAYOUT`
names another routed layout by its path without the extension, and `CLOCK_SPEF_DIR` a sign-off
output's `parasitics` folder, whose SPEF files are then read instead.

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
and the whole sign-off (`signoff/ortler_nbm.toml`), with the clock check on the sign-off's
parasitics, and writes the drop analysis's feed points first (`make power-sources`).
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
