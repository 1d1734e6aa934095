# Ortler-NBM

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 at 128 MHz (slow corner, 1.08 V, 125 C). In each receive slot that the terminal leaves
idle it captures 1,024 complex samples of a candidate beam, correlates them against the beam's
32-symbol unique word over a timing window and up to 16 Doppler hypotheses in eight correlator
lanes, keeps the peaks and a filtered history of 64 beams in eleven SRAMs, ranks the beam and
sends one 64-bit report a search. It has four clocks (`core_clk`, `smp_clk`, `fab_clk`,
`scan_clk`), two modes (`func`, `shift`) and one hardened level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of commit 0c3db21 (run r07), drawn by `make figure` together
with a [larger copy](doc/figures/layout_large.png): capture buffers in the south-west, the peak,
hypothesis and beam tables along the north edge, the history stack in the east, and the eight
lane regions between them. Cells are coloured by unit, and logic that synthesis left unnamed
takes the unit of its neighbours. The `core_clk` trunk runs from the root mux on the west edge
through the root gate in the channel between the lane columns and is drawn down six buffer
levels. Supply straps and signal routing are left out.

## Status

The whole sign-off gave **SIGNOFF PASS** on the routed layout of commit 0c3db21 (run r07), and
the project's own checks passed on it. The figures below come from that commit unless the run
column says otherwise; the later commits add documents, checks and run records, and change no
RTL, constraint or layout script. The open items below remain.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), 0.23 ns uncertainty, 5% OCV | >= 0 | +0.310 ns | r07 sign-off |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.039 ns (fast corner) | r07 sign-off |
| Recovery and removal on every reset tree, both corners | >= 0 | met (inside the slack figures) | r07 sign-off |
| Sample and fabric setup slack, slow corner | >= 0 | +16.5 ns, +5.5 ns | r06 flow |
| Core insertion delay from the pin | <= 3.0 ns | 2.07 ns (slow) | r06 clock check |
| Sample, fabric insertion | <= 2.7 ns | 0.94 ns, 0.78 ns (slow) | r06 clock check |
| Scan clock insertion in shift mode, all sinks | <= 2.7 ns | 2.35 ns (slow) | r06 clock check |
| Skew per domain | <= 0.6 ns | 0.28 core, 0.15 sample, 0.01 fabric, 0.34 scan (slow) | r06 clock check |
| Port registers from the mean clock arrival | <= 0.3 ns | 0.175 ns | r07 sign-off |
| Clock-pin slew at the typical corner | <= 150 ps | 61 ps | r07 sign-off |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,163 cycles | r07 sign-off (bench) |
| Capture-done strobe to first registered read data | <= 87.24 ns | 62.45 ns | latency check at 0784f36 |
| Static IR drop per rail | <= 3% | 0.11% (1.37 mV) at 174.4 mW | r07 sign-off |
| Utilization | 62% | 62.2% | r07 sign-off |
| Outline | about 1.6:1, long side south, <= 7 mm2 | die 3,100 x 1,950 um (1.59:1), 6.05 mm2 | r07 sign-off |
| Cells | about 105,000 planned | 123,551 synthesized at 8 lanes (plan corrected) | r01, r07 |
| Router and DRC deck violations, LVS | 0 | 0, 0, clean | r07 sign-off |
| Antenna violations | 0 | 0 | r07 sign-off |
| Signal layers, TopMetal2 | Metal1 to Metal5, no TopMetal2 | met; no TopMetal2 shape | r07 sign-off, TopMetal2 check |
| Line and branch coverage | >= 90% | 99.6%, 99.0% | r07 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 90% (main bench alone 100%, 85%) | `make bench` at a2ed970 |
| AHB access to a stopped or reset domain, address phase to end of ERROR | <= 16 fabric cycles | 16 | bench `ahb_errors` at a2ed970 |
| Scan chains | 16, each in one clock tree | 14 core, 1 sample, 1 fabric; shift check passes | r06 scan check |

Figures marked flow come from the flow's own timing on the extracted routed layout; the
others come from the sign-off command or the project's own checks, as the run column says.
The SRAM timing rests on the kit's Liberty views, which are characterized per corner.

### RTL freeze

The RTL is frozen at commit eb4cabf. The routed cells cover 2.244 mm2 and the macros 1.382 mm2,
so 62% utilization at 1.6:1 gives a core of 3,059 x 1,912 um; the core in use, 3,059.5 x
1,905.1 um inside a die of 3,100 x 1,950 um, is kept (run r08).

### Closed

- The whole RTL at full size (8 lanes, 11 SRAMs), the bit-exact reference model and the
  self-checking testbench with 12 runs, which pass on the RTL and, under the sign-off command,
  on the synthesized and routed netlists from random and all-ones starts (run r07, before the
  scan clock phase of `idle_reset` was added).
- The SRAM enable rules, bound into every macro port and run in all 12 runs under the
  simulator and in the sign-off's extra bench, and the core root gate in test mode.
- The flow from synthesis through floorplan, scan (16 chains), power grid, placement, clock
  trees, routing and GDS, rebuilt by `make` from committed files.
- The whole sign-off of the routed layout: timing in both modes at the slow, typical and fast
  corners, clocks, electrical rules, crossings, equivalence, routing, antennas, power and static
  drop, DRC and LVS (run r07).
- The project's own checks: scan shift through every chain, no unknown control output after
  reset, insertion and skew of every tree in each mode and corner, no TopMetal2 shape and the
  kit's TM2.bR, the floorplan and scan targets, capture latency. Each is seen failing on a bad
  input in `make check-tests`.
- The design review's findings R1 to R13 and the second reading's S1 to S3, S5 and S6, each
  with its test or run (`doc/design_review.rst`).

### Open

- Review case S4: a capture interrupted by a sample clock stop resumes with the next samples,
  so its buffer joins two bursts. Detecting the stop needs a core-side watchdog that withdraws
  the grant and captures again; it is not built.
- The capture latency is measured from the rise of the capture's filled flag, which the plan
  calls the capture done. Counted from the edge that writes the last sample, one sample cycle
  earlier, the same design gives 95.0 ns against the 87.24 ns limit.
- The sign-off ran the kit's DRC without its extra rules (the release set over 10,000 cells),
  and checked no density, since the block adds no fill layers.
- Two mutants survive (the verification chapter gives the reasons). A third, the read enable
  of a peak memory, is caught only by the extra bench, which a release leaves out. 2,166 of
  53,521 compare points of the RTL check rest on random cycles.
- The cell count, 123,551 at eight lanes, is 18% over the requirements' 105,000; the plan's
  planned size is corrected, since eight is the fewest lanes that meet the cycle budget.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the unit benches, the project's own check tests, the
top-level bench with coverage and mutants under the sign-off command, every bench run under
the simulator with the SRAM pin rules (`make bench-sim`), synthesis, the whole flow
through detailed routing and GDS, the early sign-off on the placed layout, the layout and
floorplan checks, the slack gates after placement and routing, the clock and TopMetal2 checks,
the scan shift and reset checks on the routed netlist, the hand-off views with their read-back
checks, and equivalence of the routed netlist with the RTL. It took 17 minutes on 15 cores in a
clean clone, before the hand-off views were added.

`make handoff` writes the views that the chip reads (GDS, LEF abstract, Liberty models, netlists,
SPEF and SDC) into `build/handoff` and checks that they read back. The integration notes list
them. On the routed database of the current layout it took 20 to 37 seconds over three runs, the
five timing corners running side by side.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the project's own
checks and the whole sign-off. `make figure` draws the picture above, `make power-sources`
writes the drop analysis's feed points.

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
