# Ortler-NBM

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 at 128 MHz (slow corner, 1.08 V, 125 C). In each receive slot that the terminal leaves
idle it captures 1,024 complex samples of a candidate beam, correlates them against the beam's
32-symbol unique word over a timing window and up to 16 Doppler hypotheses in eight correlator
lanes, keeps the peaks and a filtered history of 64 beams in eleven SRAMs, ranks the beam and
sends one 64-bit report a search. It has four clocks (`core_clk`, `smp_clk`, `fab_clk`,
`scan_clk`), two modes (`func`, `shift`) and one hardened level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of commit f33e279 (run r12), drawn by `make figure` together
with a [larger copy](doc/figures/layout_large.png): capture buffers in the south-west, the peak,
hypothesis and beam tables along the north edge, the history stack in the east, and the eight
lane regions between them. Cells are coloured by unit, and logic that synthesis left unnamed
takes the unit of its neighbours. The `core_clk` trunk runs from the root mux on the west edge
through the root gate in the channel between the lane columns and is drawn down six buffer
levels. Supply straps and signal routing are left out.

## Status

The head builds release 1.1's function from its own sources: the RTL and bench changes of the
release 1.1 ECO are folded into `rtl/` and `tb/`, so `make` synthesizes and lays out the
watchdog of six cycles from scratch. The figures below are still those of the release 1.1
layout (runs r17 and r18). Each release is rebuilt from its own commit:

| Release | Commit | Runs | Rebuilt by |
| --- | --- | --- | --- |
| 1.0 | f2cc92c | r12, r14 | `git checkout f2cc92c && make signoff` |
| 1.1 | f1c6e30 | r17, r18 | `git checkout f1c6e30 && make signoff signoff-release` (both layouts, the ECO's last) |

The testbench, its test cases and an open pending list were locked after release 1.1. A
rebuild of release 1.0 or 1.1 is judged against the locked limits of its time: under the
current lock, `signoff lock` fails on both commits, because their `tb/` holds the bench before
release 1.1's changes (1.1 carries them as a patch).

**Release 1.1** is commit f1c6e30. A clean checkout of it, rebuilt by `make signoff`, gave
**SIGNOFF PASS** for both configurations (release 1.0's layout, 30 passed, and the ECO layout,
31 passed) with the project's own checks passing on both, and the ECO configuration passed the
release bars (run r18). Both layouts came out byte for byte as in r12 and r17.

Release 1.1 is the release 1.0 layout with an ECO of the scheduler's watchdog. Release 1.0
(commit f2cc92c, runs r12 and r14) could keep a capture from which a `smp_clk` stop had removed
a single rising edge, because its watchdog withdrew a grant only after eight quiet core cycles.
Release 1.1 withdraws after six, which catches every lost edge and never a running clock (reset
and clock-stop specification, section Watchdog limit; review case S7). The change was made as
an ECO on the routed release 1.0 database (run r17): at commit f1c6e30 the RTL and bench
changes are patches in `eco/`, an ECO stage brings the changed registers' cones into the
database, and `signoff/ortler_nbm_eco.toml` signs it off with a frozen table and its own goals.
The head no longer holds that stage, its scripts or its configuration, since the patches are
now part of the sources.

The ECO layout gave **SIGNOFF PASS** (30 passed) in run r17, with 34 cells added, 25 removed,
none resized or moved and 104 nets rerouted, each equal to the goal derived from the patch
before routing. The figures below are those of the ECO layout; where they come from release
1.0 the run column says so, and r17 compares the two figure by figure. At the head, `make handoff` writes the
hand-off views (GDS, LEF, Liberty at each corner and mode, netlists, SPEF and SDC) from the
routed database, and the [integration notes](doc/integration.rst) say what each covers and
what the chip must provide. The ECO's picture is kept with its record
(`runs/figures/r17_eco.png`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), 0.23 ns uncertainty, 5% OCV | >= 0 | +0.273 ns | r17 sign-off |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.065 ns (fast corner) | r17 sign-off |
| Recovery and removal on every reset tree, both corners | >= 0 | +2.48 ns recovery (slow), +0.216 ns removal (fast), met | r17 sign-off |
| Core reset release reaches every lane and SRAM control on one edge | one core cycle | released by one register, recovery +2.48 ns against 7.81 ns | r17 sign-off |
| Sample and fabric setup slack, slow corner | >= 0 | +16.6 ns, +5.7 ns | r17 ECO stage |
| Core insertion delay from the pin, on the sign-off's parasitics | <= 3.0 ns | 2.207 ns (slow), 1.435 (typical), 0.999 (fast) | r17, r18 clock check |
| Sample, fabric insertion, on the sign-off's parasitics | <= 2.7 ns | 1.171 ns, 0.748 ns (slow) | r17 clock check |
| Scan clock insertion in shift mode, all sinks, on the sign-off's parasitics | <= 2.7 ns | 2.508 ns (slow) | r17 clock check |
| Skew per domain, on the sign-off's parasitics | <= 0.6 ns | 0.267 core, 0.192 sample, 0.012 fabric, 0.267 scan (slow); 0.201 core (typical) | r17 clock check |
| Port registers from the mean clock arrival | <= 0.5 ns core, 0.6 fabric | 0.032 ns, 0.005 ns (slow) | r17 sign-off |
| Clock-pin slew at the typical corner | <= 150 ps | 57 ps at registers (sign-off); 71 ps at an SRAM clock pin, 115 ps at the slow corner (clock check) | r17 sign-off, clock check |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,159 cycles | r17 sign-off (bench) |
| Capture done (last sample written) to first registered read data | <= 87.24 ns | 62.45 ns | latency check on f33e279 |
| AHB access to a stopped or reset domain ends in ERROR | <= 16 fabric cycles | 16 cycles worst (`ahb_errors`, `idle_reset`, `reset_min`, `stop_restart`) | r12 sign-off (bench) |
| Stopping and restarting each domain in every order loses and repeats no report | none lost or repeated | 33 captures stopped in 7 orders and by 1, 2 and 3 lost `smp_clk` edges, every report word against the model, 40 repeated tunes (`stop_restart`); release 1.0 fails it on a single lost edge | r17 sign-off (bench) |
| A domain reset drops only the search in progress | one search | passes (`core_reset`, `smp_reset`, `fab_reset`, `idle_reset`, `reset_min`) | r17 sign-off (bench) |
| Static IR drop per rail | <= 3% | 0.11% (1.32 mV) at 175.0 mW | r17 sign-off |
| Utilization | 62% | 62.4% | r17 sign-off |
| Outline | about 1.6:1, long side south, <= 6.05 mm2 | die 3,100 x 1,950 um (1.59:1), 6.045 mm2 | r17 sign-off |
| Cells | about 105,000 planned | 123,657 synthesized from the patched RTL at 8 lanes (plan corrected) | r01, r17 |
| ECO frozen figures | the patch's own goals | 34 added, 25 removed, 0 resized, 0 moved, 104 nets rerouted; ports, pins, pin order, outline, clock tree and every other cell's place unchanged | r17 sign-off |
| Router and DRC deck violations, LVS | 0 | 0, 0, clean (the extra rules ran on release 1.0 only) | r17, r15 |
| Antenna violations | 0 | 0 | r17 sign-off |
| Signal layers, TopMetal2 | Metal1 to Metal5, no TopMetal2 | met; no TopMetal2 shape | r17 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.6%, 99.0% | r17 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 90% (100%, 85% without the extra bench) | r17 sign-off |
| Scan chains | 16, each in one clock tree | 14 core, 1 sample, 1 fabric; shift check passes | r17 scan check |

Figures marked clock check, scan check and latency check come from the project's own scripts on
the same layout; the others come from the sign-off command. The clock check reads the
parasitics that the sign-off extracted (run r16 showed that the flow's own SPEF, whose wire
resistance is about a fifth of the sign-off's on the clock nets, reads the trees up to 97 ps
early). The SRAM timing rests on the kit's Liberty views, which are characterized per corner.

### RTL freeze

The RTL froze at commit eb4cabf and was changed once more (commits 456dcc1 and 58df345,
merged at e96d033) for review case S4 (the heartbeat, the grant echo, the watchdog and the
withdrawal of a split capture) and for the capture latency target (`filled` on the edge that
writes the last sample), each with its reason in the commit and in the design review table.
Release 1.0 froze it again; release 1.1 changed one constant of the scheduler, first as a
patch and now in `rtl/`.
The routed cells cover 2.257 mm2 and the macros 1.382 mm2, so the core of 3,059.5 x 1,905.1 um
inside a die of 3,100 x 1,950 um is kept (run r08).

### Closed

- The whole RTL at full size (8 lanes, 11 SRAMs), the bit-exact reference model and the
  self-checking testbench with 12 runs, which pass on the RTL and, under the sign-off command,
  on the synthesized and routed netlists from random and all-ones starts.
- Review case S4: a capture that a `smp_clk` stop, a stop of the core or a sample reset may
  have split is discarded, and the search is tuned and captured again under the same number
  (reset and clock-stop specification, section Interrupted captures; `stop_restart`).
- The capture latency counted from the `smp_clk` edge that writes the last sample.
- The SRAM enable rule and the root gate's test enable, each shown by a bench check.
- The flow from synthesis through floorplan, scan (16 chains), power grid, placement, clock
  trees, routing and GDS, rebuilt by `make` from committed files.
- The whole sign-off of the routed layout (run r12) and the project's own checks: scan shift
  through every chain, no unknown control output after reset, insertion and skew of every tree,
  no TopMetal2 shape and the kit's TM2.bR, the floorplan and scan targets, capture latency, and
  the hand-off views with their read-back.
- The design review's findings R1 to R13 and S1 to S7, each with its test or run
  (`doc/design_review.rst`).
- Review case S7 in release 1.1: every `smp_clk` stop during a grant, down to one lost edge, is
  withdrawn and captured again; `stop_restart` removes one, two and three edges and fails on
  release 1.0's limit (`make edge-loss-check`).
- The ECO stage of release 1.1 on the routed release database, its sign-off configuration with
  a frozen table and goals, and equivalence of the ECO netlist with the patched RTL (commit
  f1c6e30; not at the head).
- The clock check on the sign-off's parasitics at every corner and mode.

### Open

- The committed configuration leaves the kit's extra DRC rules out for their time, as the
  release bars do above 10,000 cells. The whole sign-off with them (`make signoff-extra`) last
  ran on the layout of release 1.0 and passed with no marker (run r15, 46 minutes); it was not
  run on the ECO layout of release 1.1. Density was not checked, since the block adds no fill
  layers.
- Two mutants survive in the bridges' answer logic, where the only effect is one wait state or
  an answer register that holds the same value (verification chapter), and the read enable of a
  peak memory held high is caught only by the SRAM pin rules of the extra bench, so it survives
  at the release bars, which leave that bench out (r14, r18). 2,169 of 53,566 compare points of the
  RTL check rest on random cycles (r17).
- The watchdog's margin against the synchronizer (0.33 core cycles for a lost edge, 0.83 for a
  running clock) is derived in the specification and in the model's `watchdog_withdraws`, not
  simulated: RTL simulation resolves no synchronizer late, so the bench passes with a limit of
  five, six or seven alike (r17). The rule assumes `core_clk` no more than 3.9% below 128 MHz
  while a grant is open.
- The flow's extraction gives the clock nets about a fifth of the sign-off's wire resistance
  (r16). The flow's and the sign-off's setup slack still agree within 17 ps, but the hand-off
  SPEF carries the flow's values, so the integration notes ask the chip to extract the block
  itself where this counts.
- Synthesis keeps 1,181 registers that are constant or equal to another (90 constant, 1,090
  equal, 1 complementary), for the sign-off's pairing of registers by name; they cost 5,527
  cells and 95,374 um2 of cell area (run r09). Removing them is later work.
- The cell count, 123,657 at eight lanes, is 18% over the requirements' 105,000; the plan's
  planned size is corrected, since eight is the fewest lanes that meet the cycle budget.
- The placement's own estimate of `core_clk`, before any timing repair, reads -2.688 ns at 12
  ends of the history carry logic, so it stands in `signoff/pending` and the CI gate after
  placement passes on it alone. The tree stage's repair closes it; a setup repair at placement
  met it but deepened the clock tree past the scan insertion limit (run r13).
- Setup slack is 37 ps below r07's, from the capture memories' read clocking; global routing
  crowds the mouth between `hist_mem2` and `hist_mem1` (1,693 tracks over the adjusted capacity,
  all with free tracks). Run r12 says what would be tried next.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the unit benches, the project's own check tests, the
top-level bench with coverage and mutants under the sign-off command, every bench run under
the simulator with the SRAM pin rules (`make bench-sim`), synthesis, the whole flow
through detailed routing and GDS, the early sign-off on the placed layout, the layout and
floorplan checks, the slack gates after placement and routing, the clock and TopMetal2 checks,
the scan shift and reset checks on the routed netlist, the hand-off views with their read-back
checks, and equivalence of the routed netlist with the RTL. `make edge-loss-check` runs
`stop_restart` on a copy of the RTL with release 1.0's watchdog limit, which must fail on a
single lost edge. At commit f1c6e30 CI also ran the ECO stage and its checks; it took 23.8 minutes on 15 cores in a clean clone of commit f1c6e30 with an empty `HOME`,
while a sign-off ran beside it (run r18); release 1.0's took 17.1 minutes alone (r14).

`make handoff` writes the views that the chip reads (GDS, LEF abstract, Liberty models, netlists,
SPEF and SDC) into `build/handoff` and checks that they read back. The integration notes list
them. On the routed database of the current layout it took 20 to 37 seconds over three runs, the
five timing corners running side by side.

`make clock-check` times every clock tree in both modes at the three corners on the route
stage's extraction, scaled for each corner as the sign-off scales it (`final_slow.spef`,
`final.spef`, `final_fast.spef`), and fails where a corner's SPEF is missing. `CLOCK_LAYOUT`
names another routed layout by its path without the extension, and `CLOCK_SPEF_DIR` a sign-off
output's `parasitics` folder, whose SPEF files are then read instead.

`make signoff` rebuilds the layout from a clean checkout to GDS and runs the project's own
checks and the whole sign-off (`signoff/ortler_nbm.toml`), with the clock check on the
sign-off's parasitics. `make signoff-release` runs the release bars, and `make signoff-extra`
the whole sign-off with the kit's extra DRC rules, which the committed configuration leaves out for their time (about an hour on one core).
`make figure` draws the layout picture above, `make congestion` sums the global route's crowding by
region and draws it, `make power-sources` writes the drop analysis's feed points, and
`make kept-registers` compares synthesis with and without the kept registers.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the design and is the project's sign-off;
- the team's synthesis, layout, simulation and equivalence tools, listed with their versions
  and steps in [tools/README.rst](tools/README.rst);
- OpenROAD (pictures and some checks), KLayout with its Python module, Verilator, ImageMagick,
  Python 3 with NumPy and pytest;
- the IHP SG13G2 kit in `$PDK_ROOT` and the IHP platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan, the interface manual, units, resets and clock stops, verification, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/lib` holds the SRAM, clock and synchronizer wrappers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases` |
| `tests/` | test inputs, unit benches and the project's own checks with their failing cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script a layout stage, the GDS stream-out and the layout checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
