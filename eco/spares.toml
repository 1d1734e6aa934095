# release 4.1 on the spare cells of release 4.0: CTRL.WATCHDOG, REVISION 0x0000_0401, the
# 31-cycle wake hold and the memory keep of four cycles

# units whose every register is proved against the patched RTL
units = ["u_config_regs", "u_scheduler", "u_stop_control", "u_search_control", "u_peak_merge"]

# signals of the layout; q() is a register output, s() a signal found above, zero() a field of 0s

# bridge decode step with the CTRL offset, the decode step itself, and the REVISION offset
[[signal]]
name = "decode_ctrl"
function = "q('u_config_regs.bridge_step[0]') & ~q('u_config_regs.bridge_step[1]') & zero('u_config_regs.address', 5, 2)"

[[signal]]
name = "not_decode"
function = "~(q('u_config_regs.bridge_step[0]') & ~q('u_config_regs.bridge_step[1]'))"

[[signal]]
name = "not_revision_offset"
function = "~(~q('u_config_regs.address[5]') & q('u_config_regs.address[4]') & q('u_config_regs.address[3]') & q('u_config_regs.address[2]'))"

# the write strobe of CTRL, inverted
[[signal]]
name = "ctrl_not_written"
function = "~(q('u_config_regs.bridge_step[0]') & ~q('u_config_regs.bridge_step[1]') & ~q('u_stop_control.stopping') & zero('u_config_regs.address', 19, 0) & q('u_config_regs.write'))"

# the watchdog's old limit of seven quiet cycles, and terms of its count
[[signal]]
name = "not_lost"
function = "~(~q('u_scheduler.quiet_cycles[3]') & q('u_scheduler.quiet_cycles[2]') & q('u_scheduler.quiet_cycles[1]') & q('u_scheduler.quiet_cycles[0]'))"

[[signal]]
name = "count01_n"
function = "~(q('u_scheduler.quiet_cycles[0]') & q('u_scheduler.quiet_cycles[1]'))"

[[signal]]
name = "count2_n"
function = "~q('u_scheduler.quiet_cycles[2]')"

[[signal]]
name = "count1_step_n"
function = "~(q('u_scheduler.quiet_cycles[1]') ^ q('u_scheduler.quiet_cycles[0]'))"

[[signal]]
name = "count2_step_n"
function = "~(q('u_scheduler.quiet_cycles[2]') ^ (q('u_scheduler.quiet_cycles[1]') & q('u_scheduler.quiet_cycles[0]')))"

# a wake of the stop control, and a wake or a hold still counting. The hold's registers hold the
# count inverted, since it resets to 15.
[[signal]]
name = "wake"
function = "q('u_stop_control.u_request_sync.q') | (q('u_stop_control.filled_seen[0]') ^ q('u_stop_control.u_filled0_sync.q')) | (q('u_stop_control.filled_seen[1]') ^ q('u_stop_control.u_filled1_sync.q')) | ~q('u_clock_reset.srst_reg_n')"

[[signal]]
name = "hold_running"
function = "s('wake') | ~(q('u_stop_control.hold[0]') & q('u_stop_control.hold[1]') & q('u_stop_control.hold[2]') & q('u_stop_control.hold[3]'))"

# WATCHDOG: loaded by every CTRL write from bits 11:9. Every cluster has one mux, which the
# read path and the limit need, so each load is a NAND gate into an OAI gate that reads the
# flip-flop's inverted output. The strobe's nets already drive eight loads far apart, so one
# inverter takes it for the new loads.
[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "s:ctrl_not_written" }
output = "watchdog_load"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:watchdog_load", B = "q:u_config_regs.wdata[9]" }
output = "watchdog0_load_n"

[[gate]]
cell = "sg13g2_o21ai_1"
inputs = { A1 = "n:watchdog_load", A2 = "n:watchdog0_n", B1 = "n:watchdog0_load_n" }
output = "watchdog0_next"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:watchdog_load", B = "q:u_config_regs.wdata[10]" }
output = "watchdog1_load_n"

[[gate]]
cell = "sg13g2_o21ai_1"
inputs = { A1 = "n:watchdog_load", A2 = "n:watchdog1_n", B1 = "n:watchdog1_load_n" }
output = "watchdog1_next"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:watchdog_load", B = "q:u_config_regs.wdata[11]" }
output = "watchdog2_load_n"

[[gate]]
cell = "sg13g2_o21ai_1"
inputs = { A1 = "n:watchdog_load", A2 = "n:watchdog2_n", B1 = "n:watchdog2_load_n" }
output = "watchdog2_next"

[[flop]]
register = "u_config_regs.watchdog_extra[0]"
cell = "sg13g2_dfrbp_1"
weight = 8
D = "n:watchdog0_next"
outputs = { Q = "watchdog0", Q_N = "watchdog0_n" }
clock_like = "u_config_regs.enable"
reset_like = "u_config_regs.enable"

[[flop]]
register = "u_config_regs.watchdog_extra[1]"
cell = "sg13g2_dfrbp_1"
weight = 8
D = "n:watchdog1_next"
outputs = { Q = "watchdog1", Q_N = "watchdog1_n" }
clock_like = "u_config_regs.enable"
reset_like = "u_config_regs.enable"

[[flop]]
register = "u_config_regs.watchdog_extra[2]"
cell = "sg13g2_dfrbp_1"
weight = 8
D = "n:watchdog2_next"
outputs = { Q = "watchdog2", Q_N = "watchdog2_n" }
clock_like = "u_config_regs.enable"
reset_like = "u_config_regs.enable"

# Read data bits 9 to 11 in the decode step. CTRL returns the field, and REVISION sets bit 10
# instead of bit 9; both offsets read 0 in these bits in the layout. The old next states arrive
# late from the memory answers, so they pass through two gates at most, and these weigh eight
# times: bit 9 keeps its old value unless REVISION is read and gains the field's bit, and bits 10
# and 11 gain their new terms.
[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "s:not_revision_offset", B = "s:not_decode" }
output = "revision_read"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:revision_read" }
output = "no_revision_read"

[[gate]]
cell = "sg13g2_buf_2"
inputs = { A = "s:decode_ctrl" }
output = "ctrl_read"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:ctrl_read", B = "n:watchdog0" }
output = "ctrl_field0_n"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:no_revision_read", B = "d:u_config_regs.core_rdata[9]" }
output = "rdata9_kept_n"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:ctrl_field0_n", B = "n:rdata9_kept_n" }
output = "rdata9_next"
weight = 8

[[gate]]
cell = "sg13g2_a21oi_1"
inputs = { A1 = "n:ctrl_read", A2 = "n:watchdog1", B1 = "n:revision_read" }
output = "rdata10_set_n"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "d:u_config_regs.core_rdata[10]" }
output = "rdata10_old_n"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:rdata10_old_n", B = "n:rdata10_set_n" }
output = "rdata10_next"
weight = 8

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "d:u_config_regs.core_rdata[11]" }
output = "rdata11_old_n"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:ctrl_read", B = "n:watchdog2" }
output = "ctrl_field2_n"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:rdata11_old_n", B = "n:ctrl_field2_n" }
output = "rdata11_next"
weight = 8

[[rewire]]
register = "u_config_regs.core_rdata[9]"
D = "n:rdata9_next"

[[rewire]]
register = "u_config_regs.core_rdata[10]"
D = "n:rdata10_next"

[[rewire]]
register = "u_config_regs.core_rdata[11]"
D = "n:rdata11_next"

# The limit 6 + WATCHDOG against the quiet count, as a chain of majorities from the low bit:
# count >= limit at each bit is maj(count bit, inverted limit bit, the result below). The limit's
# bits are the field's bit 0, bit 1 inverted, bit 2 as bits 1 and 2 differ, and bits 1 or 2.
# The chain is the late path of the change and the cluster beside the scheduler has one mux and
# one XNOR gate free, so the first majority takes them, the second is an OAI gate and two NAND
# gates and the last an AOI gate and two NOR gates. Its gates weigh eight times.
[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "q:u_scheduler.quiet_cycles[0]" }
output = "count0_n"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:count0_n", B = "n:watchdog0" }
output = "limit_reached0"
weight = 8

[[gate]]
cell = "sg13g2_xnor2_1"
inputs = { A = "q:u_scheduler.quiet_cycles[1]", B = "n:watchdog1" }
output = "limit_tie1"
weight = 8

[[gate]]
cell = "sg13g2_mux2_1"
inputs = { S = "n:limit_tie1", A0 = "n:limit_reached0", A1 = "q:u_scheduler.quiet_cycles[1]" }
output = "limit_reached1"
weight = 8

[[gate]]
cell = "sg13g2_xnor2_1"
inputs = { A = "n:watchdog2_n", B = "n:watchdog1" }
output = "field_odd"
weight = 4

[[gate]]
cell = "sg13g2_o21ai_1"
inputs = { A1 = "q:u_scheduler.quiet_cycles[2]", A2 = "n:limit_reached1", B1 = "n:field_odd" }
output = "limit_either2_n"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "q:u_scheduler.quiet_cycles[2]", B = "n:limit_reached1" }
output = "limit_both2_n"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:limit_either2_n", B = "n:limit_both2_n" }
output = "limit_reached2"
weight = 8

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:watchdog1_n", B = "n:watchdog2_n" }
output = "field_high"
weight = 4

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "q:u_scheduler.quiet_cycles[3]", B = "n:limit_reached2" }
output = "limit_neither3"
weight = 8

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "n:field_high", B = "n:limit_neither3" }
output = "limit_low3"
weight = 8

[[gate]]
cell = "sg13g2_a21oi_1"
inputs = { A1 = "q:u_scheduler.quiet_cycles[3]", A2 = "n:limit_reached2", B1 = "n:limit_low3" }
output = "not_lost_new"
weight = 8

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:not_lost_new" }
output = "lost"
weight = 8

# the grant's withdrawal reads the new limit
[[move]]
signal = "not_lost"
to = "n:not_lost_new"
changes = ["u_scheduler.withdrawn[0]", "u_scheduler.withdrawn[1]"]

# The count adds one below the limit and stops at it. Each bit's gate of the layout keeps its
# clear input and takes, as the product of its other two inputs, the inverted next bit: the bit
# or the count's step below the limit, and its inverse at it.
[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:lost" }
output = "below_limit"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:below_limit", B = "n:count0_n" }
output = "count0_step_n"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:lost", B = "q:u_scheduler.quiet_cycles[0]" }
output = "count0_kept_n"
weight = 4

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "s:count1_step_n" }
output = "count1_step"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:below_limit", B = "n:count1_step" }
output = "count1_stepped_n"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:lost", B = "q:u_scheduler.quiet_cycles[1]" }
output = "count1_kept_n"
weight = 4

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "s:count2_step_n" }
output = "count2_step"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:below_limit", B = "n:count2_step" }
output = "count2_stepped_n"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:lost", B = "q:u_scheduler.quiet_cycles[2]" }
output = "count2_kept_n"
weight = 4

# bit 3 flips when the low bits are all 1 below the limit: an AOI gate with a NOR gate gives
# the inverted next bit for the layout's NOR gate
[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "s:count01_n", B = "s:count2_n" }
output = "count_low_full"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:below_limit", B = "n:count_low_full" }
output = "carry3_n"
weight = 4

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "q:u_scheduler.quiet_cycles[3]", B = "n:carry3_n" }
output = "count3_both_low"
weight = 4

[[gate]]
cell = "sg13g2_a21oi_1"
inputs = { A1 = "q:u_scheduler.quiet_cycles[3]", A2 = "n:carry3_n", B1 = "n:count3_both_low" }
output = "count3_kept"
weight = 4

[[rewire]]
register = "u_scheduler.quiet_cycles[0]"
gate = "sg13g2_a21oi_1"
inputs = { A1 = "n:count0_step_n", A2 = "n:count0_kept_n" }

[[rewire]]
register = "u_scheduler.quiet_cycles[1]"
gate = "sg13g2_a21oi_1"
inputs = { A1 = "n:count1_stepped_n", A2 = "n:count1_kept_n" }

[[rewire]]
register = "u_scheduler.quiet_cycles[2]"
gate = "sg13g2_a21oi_1"
inputs = { A1 = "n:count2_stepped_n", A2 = "n:count2_kept_n" }

[[rewire]]
register = "u_scheduler.quiet_cycles[3]"
gate = "sg13g2_nor2_1"
inputs = { B = "n:count3_kept" }

# The hold's fifth bit, on the gated clock like the configuration registers: set by a wake and
# cleared when the low bits reach 0. While it is set, the low bits wrap from 0 to 15 and the gate
# stays open, so the hold's running signal and the wake that sets bits 2 and 3 gain its term.
[[gate]]
cell = "sg13g2_a21oi_1"
inputs = { A1 = "n:hold_high", A2 = "s:hold_running", B1 = "s:wake" }
output = "hold_high_next_n"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:hold_high_next_n" }
output = "hold_high_next"

[[flop]]
register = "u_stop_control.hold_high"
cell = "sg13g2_dfrbp_1"
D = "n:hold_high_next"
outputs = { Q = "hold_high", Q_N = "hold_high_n" }
clock_like = "u_config_regs.enable"
reset_like = "u_stop_control.gate_enable"

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "s:hold_running", B = "n:hold_high" }
output = "hold_idle"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:hold_idle" }
output = "hold_running_high"

[[move]]
signal = "hold_running"
to = "n:hold_running_high"
changes = ["u_stop_control.gate_enable", "u_stop_control.hold[0]", "u_stop_control.hold[1]"]

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "n:hold_high_n", B = "s:hold_running" }
output = "hold_wrap"

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "s:wake", B = "n:hold_wrap" }
output = "no_wake_or_wrap"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:no_wake_or_wrap" }
output = "wake_or_wrap"

[[rewire]]
register = "u_stop_control.hold[2]"
gate = "sg13g2_nor3_1"
inputs = { C = "n:wake_or_wrap" }

[[rewire]]
register = "u_stop_control.hold[3]"
gate = "sg13g2_a21oi_1"
inputs = { B1 = "n:wake_or_wrap" }

# The memory keep of four cycles for software. In the search control's port arbiter the request
# is always waiting, so the grant's compare reads the count alone: the NAND gate of count == 6
# becomes count == 4 with the inverter of count bit 2 on bit 1 instead, and the compare before
# grant_next becomes count == 2 with its inputs of bits 1 and 2 swapped. That inverter feeds
# only this compare, and every load of the grant's compare belongs to the grant.
[[signal]]
name = "search_not_six"
function = "~(~q('u_search_control.u_sw_port.wait_count[0]') & q('u_search_control.u_sw_port.wait_count[1]') & q('u_search_control.u_sw_port.wait_count[2]'))"

[[signal]]
name = "search_count2_n"
function = "~q('u_search_control.u_sw_port.wait_count[2]')"

[[rewire]]
signal = "search_count2_n"
gate = "sg13g2_inv_1"
inputs = { A = "q:u_search_control.u_sw_port.wait_count[1]" }
changes = ["u_search_control.u_sw_port.grant_next"]

[[rewire]]
register = "u_search_control.u_sw_port.grant_next"
gate = "sg13g2_nor4_1"
inputs = { B = "q:u_search_control.u_sw_port.wait_count[2]" }

[[rewire]]
signal = "search_not_six"
gate = "sg13g2_nand3b_1"
inputs = { B = "s:search_count2_n" }
changes = ["u_search_control.u_sw_port.busy", "u_search_control.u_sw_port.wait_count[0]"]

# The peak merge's compare of sw_wait == 6, whose one load is its grant, reads the XNOR of bits 0
# and 1 from the count's adder instead of bit 1: with bit 0 low that is bit 1 inverted.
[[signal]]
name = "peak_not_six"
function = "~(~q('u_peak_merge.sw_wait[0]') & q('u_peak_merge.sw_wait[1]') & q('u_peak_merge.sw_wait[2]'))"

[[signal]]
name = "peak_wait01_same"
function = "~(q('u_peak_merge.sw_wait[0]') ^ q('u_peak_merge.sw_wait[1]'))"

[[rewire]]
signal = "peak_not_six"
gate = "sg13g2_nand3b_1"
inputs = { B = "s:peak_wait01_same" }
changes = ["u_peak_merge.sw_busy", "u_peak_merge.sw_go"]
