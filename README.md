# Ortler-NBM

**Release 4.0** is commit b4b23e4 (run r26). It runs `core_clk` at **160 MHz**, 6.25 ns at the
slow corner, 25% faster than release 3.0's 128 MHz, so that a search of 16 hypotheses takes
at most 13.75 us instead of 17.2 us. Its function at the ports, register map, pins and their
order, eleven SRAMs and clock gates are those of release 3.0. A clean checkout of commit fa62577 (records and documents after b4b23e4), with an empty `build/`
and `HOME`, rebuilt the layout by `make signoff` in 18.0 minutes with the same DEF as the
development run and gave **SIGNOFF PASS** (`ortler_nbm`, 30 passed, the record included) with
setup +0.091 ns and hold +0.095 ns at 6.25 ns and 87.66 mW on the workload (goal 139.896 mW),
and the project's own checks passing; `make signoff-release` passed the release bars (SIGNOFF
PASS, 12.6 minutes), and `make ci` passed through `.ci/run` in a clean clone of commit 3e14034
in 29.6 minutes (run r26).

Ortler-NBM is the neighbor-beam monitor of a mobile satellite terminal chip, built in IHP
SG13G2 at 160 MHz (slow corner, 1.08 V, 125 C). In each receive slot that the terminal leaves
idle it captures 1,024 complex samples of a candidate beam, correlates them against the beam's
32-symbol unique word over a timing window and up to 16 Doppler hypotheses in eight correlator
lanes, keeps the peaks and a filtered history of 64 beams in eleven SRAMs, ranks the beam and
sends one 64-bit report a search. It has four clocks (`core_clk`, `smp_clk`, `fab_clk`,
`scan_clk`), two modes (`func`, `shift`) and one hardened level, `ortler_nbm`.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of release 4.0 (commit b4b23e4, run r26), drawn by `make figure`
together with a [larger copy](doc/figures/layout_large.png): capture buffers in the south-west,
the peak, hypothesis and beam tables along the north edge, the history stack in the east with
each filter's datapath in the channel under its memory, and the eight lane regions between them.
Cells are coloured by unit, and logic that synthesis left unnamed takes the unit of its
neighbours. The spare-cell clusters are the black dots. The `core_clk` trunk runs from the root
mux on the west edge through the root gate in the channel between the lane columns and is drawn
down six buffer levels; the eight lane gates stand in the same channel. Supply straps and signal
routing are left out.

## Status

Release 4.0 is release 3.0 at a core clock of 6.25 ns (run r26):

- Timing budget first: release 3.0's routed layout, timed at 6.25 ns on its sign-off's
  parasitics in both modes at every corner, failed setup at the slow corner on 600 endpoints,
  which the plan (section Timing budget at 160 MHz) groups into 14 classes with their count,
  worst slack, depth, measure and cost (`flow/timing_budget.tcl`, `flow/timing_budget.py`).
- The 512-word SRAMs, whose read data comes up to 6.86 ns after the clock, are read in two
  cycles: the wrappers load their read register on the second edge and assert in every
  simulation that the port stays idle in between, and the constraints give those paths a
  multicycle of 2. The capture buffers hold the even and the odd samples in their two macros, so
  the reader still hands the lanes a sample a cycle, with one idle cycle between passes of odd
  length. The 256-word SRAMs keep one-cycle reads, with their clock pins one tree level earlier.
- Registers by hand in the peak merge's compare chains, the history filters and rank compare,
  the search control's read count and software answer and the configuration read path;
  `rpt_ready` reaches only the last select of the report queue. 106 registers more in all, no
  search cycle more but the second read cycle (2,162 against 2,161 at 6.25 ns), synthesis cell
  area +1.4%. Each changed unit runs beside release 3.0's on random input (`make capture-match`,
  `peak-check`, `control-check`, `history-check`), and `make peak-proof`, `control-proof` and
  `history-proof` prove the peak merge, configuration registers, report queue and history equal
  to release 3.0's cycle for cycle.
- The watchdog counts seven quiet core cycles instead of six, which holds for `core_clk` from
  138.2 to 184.3 MHz; a late-resolving unit bench shows both margins (`make watchdog-margins`),
  and `make edge-loss-check` runs at the period of `design.json` with limit 10. With the table
  reads two cycles longer, the AHB timeout holds from 150 MHz, so release 4.0 is for 150 to
  184.3 MHz and not for 128 MHz.
- The outline is derived again from the routed layout at 160 MHz: 3,126 x 1,954 um (6.108 mm2,
  1.60:1) at 62% utilization, which leaves the fullest lane fence at 78.0%, so the utilization
  and no longer the fullest fence sets the die.
- The route stage finds nets that the sign-off's extraction can read in pieces by a rule instead
  of a name (`flow/split_nets.tcl`, `make split-net-check`); the cause lies in the sign-off's
  extraction (Open, below). The search path check of `tests/unit/ctrl_a` had a bench fault and
  now runs in `make search-path-check`.

Release 3.0 (commit ac673cc, run r25) is a derivative of release 2.1 that recovers power by clock
gating, laid out again on the release 2.0 outline; it draws 76.77 mW against 174.87 mW:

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
  gated unit was proved equal to release 2.1's (by a unit equivalence that release 4.0 retired),
  and the equivalence check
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

- Release 1.1's watchdog change is part of `rtl/` and `tb/`, and `make edge-loss-check` kept
  its test: `stop_restart` had to fail with release 1.0's watchdog limit (at release 4.0's
  period the check uses a limit of 10).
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
0.8% less (r22). `make handoff` writes the hand-off views (GDS, LEF, Liberty at each
corner and mode, netlists, SPEF and SDC) of the head's release with a file `RELEASE` that
names the release, its commit and its core clock period, and the [integration notes](doc/integration.rst) say what each covers,
what the chip must provide and what changed for it in releases 2.0, 2.1, 3.0 and 4.0 (the new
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
| 4.0 | b4b23e4 | r26 | `git checkout b4b23e4 && make signoff signoff-release` |

Each release is judged against the lock of its time. The testbench, its test cases and an
open pending list were locked after release 1.1, and the bench of release 2.1 with a pending
list of one row `*` after release 2.1. Under the current lock, `signoff lock` fails on the
commits of releases 1.0, 1.1, 2.0 and 2.1, because their `tb/` holds an earlier bench (1.1 and
2.1 carry their bench changes as patches). Release 3.0 is judged at 7.8125 ns and its die goal of
6.05 mm2, the limits of its time; the locked limits now give `core_clk` 6.25 ns and a die of at
most 6.4 mm2.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns (160 MHz) | met at 6.25 ns, first layout of the integrated RTL (release 3.0: 7.8125 ns) | r26 sign-off |
| Setup slack, func, slow corner, 0.23 ns uncertainty, 5% OCV | >= 0 | +0.091 ns, bound by the one-cycle read of `hist_mem1` | r26 sign-off |
| Hold slack, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.095 ns (fast corner) | r26 sign-off |
| Clock gate enables, setup at the slow and hold at the fast corner | >= 0 | +1.014 ns, +0.315 ns, worst of 34 gates | r26 gate paths |
| Recovery and removal on every reset tree, both corners | >= 0 | +1.595 ns recovery (slow), +0.196 ns removal (fast), met | r26 sign-off |
| Core reset release reaches every lane and SRAM control on one edge | one core cycle | released by one register, recovery +1.595 ns against 6.25 ns | r26 sign-off |
| Sample and fabric setup slack, slow corner | >= 0 | +17.1 ns, +5.2 ns | r26 route stage |
| Core insertion delay from the pin, on the sign-off's parasitics, gated sinks included | <= 3.0 ns | 2.567 ns (slow), 1.648 (typical), 1.134 (fast) | r26 clock check |
| Sample, fabric insertion, on the sign-off's parasitics | <= 2.7 ns | 0.855 ns, 0.733 ns (slow) | r26 clock check |
| Scan clock insertion in shift mode, all sinks, on the sign-off's parasitics | <= 2.7 ns | 2.609 ns (slow; 2.610 ns on the route stage's extraction) | r26 clock check |
| Skew per domain, gated and free sinks together, on the sign-off's parasitics | <= 0.6 ns | 0.296 core, 0.149 sample, 0.017 fabric, 0.298 scan (slow); 0.183 core (typical) | r26 clock check |
| Port registers from the mean clock arrival | <= 0.5 ns core, 0.6 fabric | 0.036 ns, 0.011 ns (slow) | r26 sign-off |
| Clock-pin slew at the typical corner | <= 150 ps | 52 ps worst over every register and SRAM clock pin | r26 sign-off |
| Worst search, capture done to report taken | <= 2,200 cycles | 2,162 cycles, 13.5 us (release 3.0 RTL at 6.25 ns: 2,161) | r26 sign-off (bench) |
| Capture done (last sample written) to first registered read data | <= 76.30 ns (one sample cycle + 7 core cycles) | 56.20 ns | r26 latency check |
| AHB access to a stopped or reset domain ends in ERROR | <= 16 fabric cycles | 16 cycles worst (`ahb_errors`, `idle_reset`, `reset_min`, `stop_restart`) | r26 bench under the simulator |
| Stopping and restarting each domain in every order loses and repeats no report | none lost or repeated | 33 captures stopped in 7 orders and by 1, 2 and 3 lost `smp_clk` edges, every report word against the model (`stop_restart`); a watchdog limit of 10 fails it on a single lost edge | r26 sign-off (bench), edge-loss check |
| A domain reset drops only the search in progress | one search | passes (`core_reset`, `smp_reset`, `fab_reset`, `idle_reset`, `reset_min`) | r26 sign-off (bench) |
| Workload power, typical corner, the sign-off's workload run | <= 139.896 mW (release 3.0's goal) | 87.66 mW (release 3.0: 76.77 mW at 128 MHz) | r26 sign-off |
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
gates, and wires `scan_en` to them; each is shown equal to release 2.1's unit at its ports. Release 4.0 adds
registers by hand in the peak merge, history, search control and configuration registers, reads
the 512-word SRAMs in two cycles with the capture interleaved over its two macros, and sets the
watchdog limit to seven; each changed unit is compared with release 3.0's (r26).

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
  `make mutant-proofs` to change no port of the block (r25); it is mutant 94 of the release 4.0
  draw, proved again on the new reader (r26).
- Release 4.0 at 160 MHz: the timing budget of release 3.0's layout at 6.25 ns before any RTL
  change, the two-cycle reads of the 512-word SRAMs with their assertion seen failing on a read in
  two cycles in a row, the capture interleaved over its two macros, the pipeline registers of the
  peak merge, history, search control and configuration path, the watchdog limit of seven with
  both margins shown by a late-resolving unit bench, and setup met at the slow corner on the
  first layout (r26).
- Each re-pipelined unit beside release 3.0's on random input, and proved equal to it cycle for
  cycle where a proof decides (peak merge without software accesses, configuration registers,
  report queue, history); the reader and capture front end with their memories.
- The design review's cases G1 to G5 of the release 4.0 plan, each with its test or run.
- The search path check of `tests/unit/ctrl_a`: its 252 mismatches came from a bench that drove
  the 29-bit lane metrics as 32 bits and planted metrics wider than 29 bits; it passes at 8, 9
  and 10 lanes and runs in `make search-path-check`.
- The net that the sign-off's extraction read in pieces is found by a rule in any netlist
  (`flow/split_nets.tcl`), seen on release 3.0's first route.
- The outline derived again at 62% utilization from the release 4.0 netlist (3,126 x 1,954 um).

### Open

- The sign-off's extraction can read a routed net in pieces where five wire and via shapes meet
  at one point, depending on the order of the shapes: on release 3.0's first route it read
  `net5080` in two trees although the metal is whole, its own routing check found 0 of 135,492
  nets open and its LVS 0 opens, and the flow's extraction joined it. Taking any one shape away,
  or drawing a line straight through the point, made it read whole; in shuffled orders of the
  shapes 1 to 8% came out split with five shapes at a point and none with four. The route stage
  routes such nets again without timing (`flow/split_nets.tcl`); a net that routes the same way
  twice keeps its point and is left to the sign-off's parasitics check, which fails on a net in
  pieces (r26: none left after routing again).
- The tree builder's depth moves by a level with small changes of the placement: layouts of
  release 4.0 put the scan clock's insertion at 2.690 to 2.713 ns on the route stage's extraction
  until the root gate's first buffer moved beside it, the scan pin's chains shared a buffer and
  the builder got a slew aim (2.610 ns, r26). The margin of 0.091 ns on the sign-off's
  parasitics rests on those measures, not on a bound of the builder.
- The placement's own estimate of `core_clk` is -3.461 ns before any repair, on the history
  unit's carry preload driven by size-1 inverters of synthesis; `flow/slack_pending` lists
  `place_setup_core_clk` with that reason, and the repair after the tree closes it (r26).
- Between 138.2 and 150 MHz the watchdog holds, but a table read with every synchronizer on its
  way resolving late can reach the bridge's timeout; release 4.0 is stated for 150 to 184.3 MHz.
  At 184.3 MHz the wake hold has no margin when every synchronizer resolves late.
- The history unit's banks, the capture reader and banks narrower than 16 bits or without an
  enable are not gated, and synthesis's own gating is off, since the equivalence check found no
  proof for its gates (r25).
- The function of the gated lane rests on the capture reader's protocol, which the lane asserts
  in every simulation and the lane's proof assumes. The block is not proved equal to release 3.0
  in one proof; the units are compared one by one, the reader and capture front end only in
  simulation, and `make peak-proof` leaves out software accesses.
- Survivors 90 and 100 of the control mutants stay (design review, case E5); 0, 12 and 109 are
  caught only by the unit checks, since the locked bench does not see them at the ports.
- The flow's SPEF has more capacitance on the clock nets than the sign-off's from the router's
  pin access shapes, so clock sinks arrive later on it at the slow corner (r25: up to 15.2 ps
  against the 10 ps aim).
- The cell count, 119,343 at eight lanes, is over the requirements' 105,000; the plan's
  planned size is corrected, since eight is the fewest lanes that meet the cycle budget.
- A discard and a clearing write in the same core cycle are placed only by the unit bench of
  `config_regs`; the top level cannot place them (r23).
- The power check's activity comes from a run without cell delays, so glitch power is left out
  of the 87.66 mW.
- The capture latency bench starts its windows at even samples only, so the first read from an
  odd macro is not timed by it.
- The south-east region below the history stack is not given to the lanes: the band needs two
  rows of lane fences above the capture cluster, so the die height does not shrink with lanes
  there, and a lane outside the band would need a gate and trunk of its own. The die follows the
  utilization (62.1%) instead, and the placer puts part of the peak merge and the south units
  there (plan, section Outline).
- Density is not checked, since the block adds no fill layers.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the unit benches, the search path check, the two-cycle
SRAM wrappers' check, the capture, peak merge, control and history units beside release 3.0's
and their proofs, the watchdog's margins, the gated lane beside release 2.1's and its proof
(`make lane-check`, `make lane-proof`), the project's own check tests, the top-level bench with
coverage and mutants under the sign-off command, every bench run under the simulator with the
SRAM pin rules (`make bench-sim`), the edge-loss check (`stop_restart` on a copy of the RTL with
a watchdog limit of 10, which must fail on a single lost edge), the mutant proofs and the
surviving mutants against the unit checks, the outline check (the committed outline must be what
the derivation gives), synthesis, the whole flow through detailed routing and GDS, the early
sign-off on the placed layout, the layout and floorplan checks with the spare-cell count, the
slack gates after placement and routing, the split-net check, the clock and TopMetal2 checks,
the scan shift and reset checks and the clock gates' test pins on the routed netlist, the
hand-off views with their read-back checks, and equivalence of the routed netlist with the RTL.
It took 29.6 minutes on 15 cores in a clean clone of commit 3e14034 with an empty `HOME`
(run r26); release 3.0's took 15.9 (r25). A first clean run of commit fa62577 failed on two
check cases that still held release 3.0's die and core clock period; commit 3e14034 renewed them.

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
