# Ortler-NBM

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 at 160 MHz (slow corner, 1.08 V, 125 C). In each receive slot that the terminal leaves
idle it captures 1,024 complex samples of a candidate beam, correlates them against the beam's
32-symbol unique word over a timing window and up to 16 Doppler hypotheses in eight correlator
lanes, keeps the peaks and a filtered history of 64 beams in eleven SRAMs, ranks the beam and
sends one 64-bit report a search. It has four clocks (`core_clk`, `smp_clk`, `fab_clk`,
`scan_clk`), two modes (`func`, `shift`) and one hardened level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of release 4.0 (commit b4b23e4, run r26), drawn by
`make figure` with a [larger copy](doc/figures/layout_large.png). The capture buffers lie in the
south-west, the peak, hypothesis and beam tables along the north edge, the history stack in the
east with each filter's datapath in the channel under its memory, and the eight lane regions
between them. Cells are coloured by unit (unnamed logic takes the unit of its neighbours), and
the spare-cell clusters are the black dots. The `core_clk` trunk runs from the root mux on the
west edge through the root gate, which stands with the eight lane gates in the channel between
the lane columns, and is drawn down six buffer levels. Supply straps and signal routing are left
out.

## Status

The figures below are those of **release 4.0**, commit b4b23e4 (run r26). A clean checkout of
commit fa62577 (records and documents after b4b23e4) with an empty `build/` and `HOME` gave
**SIGNOFF PASS** by `make signoff` with the development run's DEF and the project's own checks
passing, and `make signoff-release` passed the release bars. Release 4.1 is being made as a
metal-only change on the release 4.0 spare cells, so that one layout serves every `core_clk`
from 128 to 160 MHz, and its figures will replace those of release 4.0.

| Release | Commit | `core_clk` | What it is | Runs |
| --- | --- | --- | --- | --- |
| 1.0 | f2cc92c | 128 MHz | first release | r12, r14 |
| 1.1 | f1c6e30 | 128 MHz | release 1.0 with a watchdog limit of six, made as an ECO | r17, r18 |
| 2.0 | d3cd868 | 128 MHz | derivative with fewer registers, spare cells and a derived outline | r22 |
| 2.1 | 0841fe2 | 128 MHz | WITHDRAWN and REVISION, metal-only on 20 spare cells of release 2.0 | r23, r24 |
| 3.0 | ac673cc | 128 MHz | lane and bank clock gates, 76.77 mW against 174.87 mW | r25 |
| 4.0 | b4b23e4 | 160 MHz | release 3.0 at 6.25 ns | r26 |

The [releases document](doc/releases.rst) gives each release's changes, its clean checkout,
the lock that it is judged against and the command that rebuilds it. The
[integration notes](doc/integration.rst) give the hand-off views, what the chip must provide and
what each release changes for it.

## Targets

| Target | Limit | Release 4.0 | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns (160 MHz) | met at 6.25 ns | r26 sign-off |
| Setup slack, func, slow corner, 0.23 ns uncertainty, 5% OCV | >= 0 | +0.091 ns, bound by the one-cycle read of `hist_mem1` | r26 sign-off |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.095 ns (fast corner) | r26 sign-off |
| Clock gate enables, setup at the slow and hold at the fast corner | >= 0 | +1.014 ns, +0.315 ns, worst of 34 gates | r26 gate paths |
| Recovery and removal on every reset tree, both corners | >= 0 | +1.595 ns recovery (slow), +0.196 ns removal (fast), met | r26 sign-off |
| Core reset release reaches every lane and SRAM control on one edge | one core cycle | released by one register, recovery +1.595 ns against 6.25 ns | r26 sign-off |
| Sample and fabric setup slack, slow corner | >= 0 | +17.1 ns, +5.2 ns | r26 route stage |
| Core insertion delay from the pin, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.567 ns (slow), 1.648 (typical), 1.134 (fast) | r26 clock check |
| Sample, fabric insertion, on the sign-off's parasitics | <= 2.7 ns | 0.855 ns, 0.733 ns (slow) | r26 clock check |
| Scan clock insertion in shift mode, all sinks, on the sign-off's parasitics | <= 2.7 ns | 2.609 ns (slow) | r26 clock check |
| Skew per domain, gated and free sinks together, on the sign-off's parasitics | <= 0.6 ns | 0.296 core, 0.149 sample, 0.017 fabric, 0.298 scan (slow); 0.183 core (typical) | r26 clock check |
| Port registers from the mean clock arrival | <= 0.5 ns core, 0.6 fabric | 0.036 ns, 0.011 ns (slow) | r26 sign-off |
| Clock-pin slew at the typical corner | <= 150 ps | 52 ps worst over every register and SRAM clock pin | r26 sign-off |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,162 cycles, 13.5 us | r26 sign-off (bench) |
| Capture done (last sample written) to first registered read data | <= 76.30 ns (one sample cycle + 7 core cycles) | 56.20 ns | r26 latency check |
| AHB access to a stopped or reset domain ends in ERROR | <= 16 fabric cycles | 16 cycles worst (`ahb_errors`, `idle_reset`, `reset_min`, `stop_restart`) | r26 bench under the simulator |
| Stopping and restarting each domain in every order loses and repeats no report | none lost or repeated | 33 captures stopped in 7 orders and by 1, 2 and 3 lost `smp_clk` edges, every report word against the model (`stop_restart`); a watchdog limit of 10 fails it on a single lost edge | r26 sign-off (bench), edge-loss check |
| A domain reset drops only the search in progress | one search | passes (`core_reset`, `smp_reset`, `fab_reset`, `idle_reset`, `reset_min`) | r26 sign-off (bench) |
| Workload power, typical corner, the sign-off's workload run | <= 139.896 mW (release 3.0's goal) | 87.66 mW | r26 sign-off |
| Static IR drop per rail | <= 3% | 0.110% (1.32 mV) at 87.66 mW | r26 sign-off |
| Cell area | <= 6% over release 3.0's 2,234,874 um2 | 2,273,276 um2 (+1.7%) | r26 sign-off |
| Utilization | 62% | 62.1%, set by the utilization (fullest lane fence 78.0%) | r26 sign-off |
| Outline | about 1.6:1, long side south, <= 6.4 mm2; derived die | die 3,126 x 1,954 um (1.60:1), 6.108 mm2 (goal 6.1082 mm2) | r26 sign-off |
| Cells | about 105,000 planned | 119,343 synthesized at 8 lanes (plan corrected); 139,577 placed with the spares | r26 |
| Spare cells | a cluster within 200 um of every point, one in every unit's region, 1 to 1.5% of the cell area | 85 clusters, farthest point 190.0 um, every region, 1.29%; flip-flops on the root gate's or a root mux's output, none behind another gate | r26 floorplan check |
| Router and DRC deck violations, LVS | 0 | 0, 0, clean | r26 sign-off |
| Antenna violations | 0 | 0 | r26 sign-off |
| Signal layers, TopMetal2 | Metal1 to Metal5, no TopMetal2 | met; no TopMetal2 shape | r26 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.6%, 98.9% | r26 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 90.0%, 80%; survivors 28 and 94 proved to change no port, 0, 12 and 109 caught by the unit checks (`make mutant-survivors`), 90 and 100 listed | r26 sign-off, mutant proofs |
| Scan chains | 16, each in one clock tree | 14 core, 1 sample, 1 fabric; shift check passes through every gate | r26 scan check |

Figures marked clock check, floorplan check, scan check, latency check and gate paths come from
the project's own scripts on the same layout, and the others come from the sign-off command. The
clock check and the gate paths read the parasitics that the sign-off extracted. The SRAM timing
rests on the kit's Liberty views, which are characterized per corner.

## Closed

- The whole RTL at full size (8 lanes, 11 SRAMs), the bit-exact reference model and the
  self-checking testbench, which pass on the RTL and on the synthesized and routed netlists.
- The flow from synthesis through floorplan, scan (16 chains), power grid, placement, spare
  cells, clock trees, routing and GDS, rebuilt by `make` from committed files.
- The whole sign-off and the project's own checks: scan shift through every chain, no unknown
  control output after reset, every clock tree on the sign-off's parasitics, no TopMetal2 shape
  and the kit's TM2.bR, the floorplan, spare-cell and scan targets, capture latency and the
  hand-off views. The kit's extra DRC rules passed on releases 1.0, 2.0 and 2.1 (r15, r22, r24).
- Every case of the [design reviews](doc/design_review.rst) (R1 to R13, S1 to S7, D1 to D5, E1
  to E5, F1 to F5 and G1 to G5) with its test or run, and the changes of each release.

## Open

Each of these is given with its figures and runs in the releases document (section Open at
release 4.0).

- The sign-off's extraction can read a routed net in pieces where five shapes meet at a point.
  The route stage routes such nets again, and the parasitics check fails on any that are left.
- The scan clock's insertion margin rests on measures in the clock trees, not on a bound of the
  tree builder, and the placement's estimate of `core_clk` is negative until the repair after
  the tree (`flow/slack_pending`).
- Release 4.0 is for 150 to 184.3 MHz. Below 150 MHz a late table read can reach the bridge's
  timeout, and at 184.3 MHz the wake hold has no margin.
- Some banks are not gated, synthesis's own gating is off, and the block is compared with
  release 3.0 unit by unit, with the gated lane resting on the capture reader's protocol.
- Control mutants 90 and 100 survive, and 0, 12 and 109 are caught only by the unit checks.
- The flow's SPEF puts more capacitance on the clock nets than the sign-off's, glitch power is
  left out of the power check, and density is not checked.
- The cell count is over the requirements' 105,000, and the south-east region below the history
  stack is not given to the lanes.
- A discard and a clearing write in one cycle are placed only by a unit bench, and the latency
  bench does not time a first read from an odd macro.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit benches, the search path, two-cycle SRAM read and watchdog
margin checks, the capture, peak merge, control and history units beside release 3.0's with
their proofs, the gated lane beside release 2.1's with its proof (`make lane-check`,
`make lane-proof`), and the tests of the project's own checks. It runs the top-level bench with
coverage and mutants under the sign-off command, every bench under the simulator with the SRAM
pin rules (`make bench-sim`), the edge-loss check (`stop_restart` on a copy of the RTL with a
watchdog limit of 10 must fail on a single lost edge), the mutant proofs, the surviving mutants
against the unit checks, and the outline check, which requires the committed outline to be what
the derivation gives. It then builds the layout through synthesis, detailed routing and GDS,
with the early sign-off on the placed layout, the layout, floorplan and spare-cell checks, the
slack gates after placement and routing, the split-net check, the clock, TopMetal2 and capture
latency checks, scan shift, reset and the clock gates' test pins on the routed netlist, the
hand-off views with their read-back, and equivalence of the routed netlist with the RTL. In a
clean clone of commit 3e14034 with an empty `HOME` it took 29.6 minutes on 15 cores (run r26).

| Command | What it does |
| --- | --- |
| `make signoff` | rebuilds the layout to GDS, writes the drop analysis's feed points (`make power-sources`), and runs the project's own checks, the whole sign-off (`signoff/ortler_nbm.toml`) and the clock check and gate paths on its parasitics |
| `make signoff-release` | the release bars |
| `make signoff-extra` | the whole sign-off with the kit's extra DRC rules (about an hour on one core), which the committed configuration and the release bars above 10,000 cells leave out for their time |
| `make handoff` | the views that the chip reads (GDS, LEF abstract, Liberty at each corner and mode, netlists, SPEF, SDC) of the head's layout in `build/handoff`, with a file `RELEASE` naming the release, its commit and core clock period, and their read-back |
| `make clock-check` | times every clock tree in both modes at the three corners on the route stage's extraction, scaled per corner as the sign-off scales it (`final_slow.spef`, `final.spef`, `final_fast.spef`), and fails where a corner's SPEF is missing. `CLOCK_LAYOUT` names another routed layout (path without extension), `CLOCK_SPEF_DIR` a sign-off's `parasitics` folder to read instead |
| `make gate-paths` | the worst setup and hold slack into every clock gate's enable, by kind of gate, at each corner on the sign-off's parasitics (`GATE_SPEF_DIR`) |
| `make clock-gate-check` | checks that the routed netlist's gates take `scan_en` as test enable, and the root gate `test_mode` |
| `make parasitics-check` | compares the SPEF of `CLOCK_LAYOUT` with a sign-off's (`CLOCK_SPEF_DIR`) per corner in resistance and capacitance over the clock and all signal nets, each clock sink's arrival, insertion, skew and worst setup and hold slack, and fails beyond 10 ps unless `PARASITICS_REPORT_ONLY=1` |
| `make power-budget` | splits a sign-off's power (`POWER_DIR`, `POWER_DEF`) by unit and kind, from the workload test under the simulator with a probe on every register, with what clock gates could save (plan, section Power budget) |
| `make outline` | measures a placed and globally routed layout into `flow/outline.json` and derives `flow/outline.tcl` |
| `make figure`, `make congestion` | the layout picture above, and the global route's crowding by region |
| `make kept-registers` | compares the committed synthesis with one that keeps every constant or equal register |

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the design and is the project's sign-off
- the team's synthesis, layout, simulation and equivalence tools, listed with their versions
  and steps in [tools/README.rst](tools/README.rst)
- OpenROAD (pictures and some checks), KLayout with its Python module, Verilator, ImageMagick,
  Python 3 with NumPy and pytest, Z3 (the change's proof), Yosys and SymbiYosys (the mutant
  proofs)
- the IHP SG13G2 kit in `$PDK_ROOT` and the IHP platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan, the interface manual, units, resets and clock stops, verification, integration notes, the design review and the releases |
| `rtl/` | SystemVerilog, one module per file; `rtl/lib` holds the SRAM, clock and synchronizer wrappers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases` |
| `tests/` | test inputs, unit benches, mutant proofs, the register activity probes of the power budget and the project's own checks with their failing cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script a layout stage, the GDS stream-out, the layout checks and the power budget |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the locked limits and the drop analysis's feed points |
| `runs/` | the [table of runs](runs/index.rst) and a record of each run that decided something |
