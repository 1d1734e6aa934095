r25: Clock gates of the register banks
======================================

Release 3.0 stops the clock of the core register banks outside the lanes while they hold. Most
of them load a few cycles in a thousand, yet each register costs about 6 uW at 128 MHz when it
holds. The first build of run r25 put 28 clock gates behind the root gate, with the function,
ports and pin order of release 2.1 (commit 7ddee6a), before any layout; the layout then took the
three gates of the history unit out again (section Layout). The lanes are gated apart. All
figures are for 8 lanes.

Synthesis gates first
---------------------

Synthesis was first given the gating (``set_clock_gating -cells sg13g2_slgcp_1 -min_bits 16``,
with the clock, stop, lane, sample and fabric units left out). On the release 2.1 RTL it put in
186 gates of 7 or 8 registers each, 1,463 bits in all, every one in ``u_history`` and
``u_peak_merge``::

    Note: [SEQ-011] module ortler_nbm: 186 clock gates for 1463 bits, of which 0 keep a multiplexer; no gate for 26 bits in small sets and 362 with a late or untimed enable; 872 register bits are kept

The same units synthesized alone, with their resets as ports, got gates on about 2,750 bits. Synthesis takes no enable that comes
from a register whose asynchronous reset is made of logic, and ``block_rst_n`` and
``core_arst_n`` are ORed with ``test_mode``. A small case showed it: the same enable register
gated its bank with the reset from a port or from a register, and did not with that register ORed
with ``test_mode``.

The equivalence check then gave no answer for the netlist with these gates, with ``test_mode``
free or held at 0 or 1, under the reset mode and with cloned gates allowed (tools notes, section
Clock gating). It proves the same gates in a unit alone. Synthesis gating is therefore off, and
every bank has its gate in the RTL.

Gates in the RTL
----------------

A bank gets a gate when at least 16 bits load on one enable. Each gate is a ``clock_gate`` with
the enable of the bank's old ``if`` and ``scan_en`` as test enable, and the bank's registers
load on every edge of the gated clock. Registers with an asynchronous reset keep it. The taps of
``search_control`` became two words, ``taps_low`` and ``taps_high``, one gate each, and each
report slot of ``report_out`` a variable of its own (``g_slot[k].entry``), because the three
slots written on three clocks were read as a memory that the sign-off's mutant prover cannot
model. The gates are listed in the units manual, section Bank clock gates.

The ``SCE`` pins are checked in the netlist (``clock_gate_pins.py``, in ``make synth``)::

    clock gate pins: u_config_regs 2 gates, 84 registers
    clock gate pins: u_history 3 gates, 538 registers
    clock gate pins: u_peak_merge 7 gates, 1524 registers
    clock gate pins: u_report_out 5 gates, 276 registers
    clock gate pins: u_scheduler 5 gates, 123 registers
    clock gate pins: u_search_control 6 gates, 178 registers
    clock gate pins: ok, 28 gates on scan_en, 17 to 600 registers each, 1 kept, 0 test pins moved, 0 tie cells dropped

=============================  ===============  ===================  ===============
Synthesis                      Release 2.1 RTL  Release 2.1 RTL,     Release 3.0 RTL
                               without gates    synthesis gates      (gates in RTL)
=============================  ===============  ===================  ===============
cells                          120,512          118,162              115,179
logic cells                    117,846          115,707              113,196
buffers                        2,664            2,453                1,981
registers                      16,348           16,348               16,346
cell area (um2)                1,830,506        1,815,148            1,784,504
bank gates                     0                186                  28
registers behind bank gates    0                1,463                2,723
slack by the estimate (ns)     +0.22            +0.22                +0.17
equivalence with the RTL       proved           no answer            proved
=============================  ===============  ===================  ===============

The gated RTL saves 5,333 cells and 46,000 um2 (2.5%), mostly enable multiplexers. The two
registers fewer are equal registers that synthesis joins behind one gate.

Power
-----

``make gate-activity`` runs the workload on the synthesized netlist and counts the edges of
every gate. The root gate was open for 80,590 of 80,601 core edges. A register behind a bank
gate saves 6 uW and the leaf of the tree above it about 1.8 uW (30.2 mW of core tree over about
16,600 sinks in the release 2.1 sign-off) for each edge that its gate holds back, and each gate
costs about 3.8 uW.

====================  =====  =====  ============  ==========  ===========================
Unit                  Gates  Bits   Edges loaded  Saved (mW)  Flop power in the release
                                                              2.1 sign-off (mW)
====================  =====  =====  ============  ==========  ===========================
``u_peak_merge``      7      1,524  0.03%         11.86       8.4 (1,817 flops)
``u_history``         3      538    0.06%         4.18        5.2 (1,002)
``u_report_out``      5      276    0.01%         2.13        1.5 (283)
``u_search_control``  6      178    0.14%         1.36        1.9 (386)
``u_scheduler``       5      123    0.02%         0.94        1.1 (210)
``u_config_regs``     2      84     1.16%         0.64        0.6 (113)
total                 28     2,723                21.1
====================  =====  =====  ============  ==========  ===========================

The sign-off put 4.6 to 5.3 uW on each clocked register of these units, less than 6 uW, so the
6 uW figure overstates. Scaled to the sign-off, the gated registers held 13.2 mW and their tree
leaves about 5.0 mW, about 18 mW together. In the workload each bank loaded on 4 to 936 of
80,601 edges, the configuration and software banks the most.

Checks
------

==================================================  ==========================================
Check                                               Result
==================================================  ==========================================
``make unit``                                       4 passed, 0 failed
``make bench-sim`` on the RTL                       12 passed, 0 failed
``make bench-sim`` on the netlist                   12 passed, 0 failed
``make equiv`` (netlist against the RTL)            EQUIVALENT in 25 s
``make equiv-units`` (against release 2.1)          6 units EQUIVALENT
``make clock-gate-check`` on the netlist            28 gates on ``scan_en``, root gate kept
``make mutant-proofs`` (release 2.1 RTL)            6 passed, 0 failed
``make reset-check`` on the RTL and the netlist     no control output unknown after the release
``make edge-loss-check``, ``latency-check``         passed, latency worst 62.45 ns
sign-off stages lock to mutants (``make bench``)    5 passed
==================================================  ==========================================

The sign-off draws its mutants anew from the changed RTL. It set aside 13 by proof, and the
bench kills 96.7% of all and 85.0% of the control mutants (release 2.1: 100% and 85.0%)::

    note: survivor 28 (all): rtl/core/config_regs.sv:127: u_config_regs.register_offset[0] stuck at 0 in 'register_offset <= REG_REVISION', in the logic of u_config_regs.register_known (Yosys's $le, pin A, bit 0 of 4)
    note: survivor 90 (control): rtl/cross/capture.sv:232: u_capture.accept inverted as the condition of 'if (accept) begin', in the logic of u_capture.answer_memory
    note: survivor 100 (control): rtl/cross/ahb_slave.sv:172: u_ahb_slave.core_req inverted in 'core_req && core_ack_sync', in the logic of u_ahb_slave.core_answer
    note: survivor 110 (control): rtl/core/config_regs.sv:202: 'bridge_step == BRIDGE_IDLE' stuck at 1, in the logic of u_config_regs.u_fields_gate.enable

Survivor 28 is mutant 3 of the release 2.1 draw, which ``make mutant-proofs`` proves equal at
the ports of ``config_regs``. Survivors 90 and 100 are the two bench faults of release 2.1.
Survivor 110 loads the access fields whenever the request is seen, the bad input of the bridge
proof, which that proof shows to break the hold of ``sw_wdata``. It has no proof here.

A first draw found two more. A redundant idle test in the tune gate's enable survived, and the
gate now takes ``pop`` alone, which holds that test. The three report slots, read as a memory,
kept the prover from modelling the design, so no survivor was tried for equivalence.

Layout
------

Laid out with the lane gates, the 28 bank gates put the history registers at the east edge, two
gates deep, last in the core tree: the scan clock's insertion was 2.806 ns on the route stage's
extraction, against 2.7. Without the history unit's three gates (538 bits) it was 2.684 ns, and
with the core mux's scan input taken straight from the pin 2.551 ns. Release 3.0 therefore has 25
bank gates on 2,185 bits, and the history unit keeps release 2.1's RTL. ``make equiv-units``
proves the five gated units. The clock tree, the gates' enable timing, scan shift through the
gates and the sign-off are recorded with the release (r25, release 3.0).

The spare flip-flops take their clock by rule, the root gate's output or a root mux's, and no
lane's or bank's gate. The search path check of ``tests/unit/ctrl_a``, which no target runs,
reports 252 mismatches on both the release 2.1 RTL and the gated RTL, with the same output, so
it shows no change; it stays a listed miss.
