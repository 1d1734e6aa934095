# release 2.1 on the spare cells of release 2.0: STATUS.WITHDRAWN, CTRL.CLEAR_WITHDRAWN, REVISION

# units whose every register is proved against the patched RTL
units = ["u_config_regs", "u_scheduler"]

# signals of the layout; q() is a register output, s() a signal found above, zero() a field of 0s
[[signal]]
name = "not_register_decode"
function = "~(q('u_config_regs.bridge_step[0]') & ~q('u_config_regs.bridge_step[1]') & ~q('u_stop_control.stopping') & zero('u_config_regs.address', 19, 6))"

[[signal]]
name = "offset_low_ones"
function = "q('u_config_regs.address[4]') & q('u_config_regs.address[3]') & q('u_config_regs.address[2]')"

[[signal]]
name = "status_offset"
function = "~q('u_config_regs.address[5]') & ~q('u_config_regs.address[4]') & ~q('u_config_regs.address[3]') & q('u_config_regs.address[2]')"

# the write strobe of CTRL, whose decode also reads the request queue's fill level
[[signal]]
name = "ctrl_written"
function = "~s('not_register_decode') & zero('u_config_regs.address', 5, 0) & q('u_config_regs.write')"
extra = ["u_scheduler.u_queue.count[3]"]

# no withdrawal of either buffer's grant in this cycle
[[signal]]
name = "no_withdrawal0"
function = "~(q('u_scheduler.buffer_state[0][0]') & ~q('u_scheduler.buffer_state[0][1]') & ~q('u_scheduler.withdrawn[0]') & (~q('u_scheduler.quiet_cycles[3]') & q('u_scheduler.quiet_cycles[2]') & q('u_scheduler.quiet_cycles[1]') & ~q('u_scheduler.quiet_cycles[0]') | q('u_stop_control.resumed')))"

[[signal]]
name = "no_withdrawal1"
function = "~(q('u_scheduler.buffer_state[1][0]') & ~q('u_scheduler.buffer_state[1][1]') & ~q('u_scheduler.withdrawn[1]') & (~q('u_scheduler.quiet_cycles[3]') & q('u_scheduler.quiet_cycles[2]') & q('u_scheduler.quiet_cycles[1]') & ~q('u_scheduler.quiet_cycles[0]') | q('u_stop_control.resumed')))"

# a read of REVISION in the decode step
[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "s:not_register_decode", B = "q:u_config_regs.address[5]" }
output = "register_decode_low"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:register_decode_low", B = "s:offset_low_ones" }
output = "no_revision_read"

# REVISION reads 0x0000_0201
[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "d:u_config_regs.core_rdata[0]" }
output = "rdata0_next_n"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:rdata0_next_n", B = "n:no_revision_read" }
output = "rdata0_next"

# The old next state of bit 9 arrives late, so its gates weigh four times in the choice of spares.
[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "d:u_config_regs.core_rdata[9]" }
output = "rdata9_next_n"
weight = 4

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:rdata9_next_n", B = "n:no_revision_read" }
output = "rdata9_next"
weight = 4

# an aligned read of REVISION answers OKAY
[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "q:u_config_regs.address[0]", B = "q:u_config_regs.address[1]" }
output = "aligned"

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "q:u_config_regs.write", B = "n:no_revision_read" }
output = "revision_plain_read"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:revision_plain_read", B = "n:aligned" }
output = "no_revision_answer"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "d:u_config_regs.core_error", B = "n:no_revision_answer" }
output = "error_next_n"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:error_next_n" }
output = "error_next"

# STATUS bit 14
[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "s:status_offset", B = "n:withdrawn" }
output = "no_withdrawn_status"

[[gate]]
cell = "sg13g2_nor2_1"
inputs = { A = "s:not_register_decode", B = "n:no_withdrawn_status" }
output = "withdrawn_status"

[[gate]]
cell = "sg13g2_mux2_1"
inputs = { S = "d:u_config_regs.core_rdata[14]", A0 = "n:withdrawn_status", A1 = "d:u_config_regs.core_rdata[14]" }
output = "rdata14_next"

# the flag: set by a withdrawal, kept otherwise unless a CTRL write sets bit 8. NAND gates and
# inverters only, since every cluster holds several of them and one AOI and one mux
[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "s:ctrl_written", B = "q:u_config_regs.wdata[8]" }
output = "no_clear"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "n:withdrawn", B = "n:no_clear" }
output = "not_kept"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "s:no_withdrawal1", B = "n:not_kept" }
output = "kept_or_withdrawal1"

[[gate]]
cell = "sg13g2_inv_2"
inputs = { A = "n:kept_or_withdrawal1" }
output = "neither_kept_nor_withdrawal1"

[[gate]]
cell = "sg13g2_nand2_1"
inputs = { A = "s:no_withdrawal0", B = "n:neither_kept_nor_withdrawal1" }
output = "withdrawn_next"

[[flop]]
register = "u_config_regs.withdrawn"
cell = "sg13g2_dfrbp_1"
D = "n:withdrawn_next"
outputs = { Q = "withdrawn" }
clock_like = "u_config_regs.core_error"
reset_like = "u_config_regs.core_error"

[[rewire]]
register = "u_config_regs.core_rdata[0]"
D = "n:rdata0_next"

[[rewire]]
register = "u_config_regs.core_rdata[9]"
D = "n:rdata9_next"

[[rewire]]
register = "u_config_regs.core_rdata[14]"
D = "n:rdata14_next"

[[rewire]]
register = "u_config_regs.core_error"
D = "n:error_next"
