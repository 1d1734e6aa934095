include = ["signoff/ortler_nbm.limits.toml", "signoff/power_sources.toml"]
name = "ortler_nbm-eco"
design = "build/eco/design.json"

[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/ortler_nbm.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# no driver or load is locked, so every port takes a kit buffer and 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the scan budget of the interface manual, which shift.sdc gives the functional ports too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [10.0, 10.0]

# the SRAM pin rules are bound into the macros, which the main bench may not reach, so a copy
# of the bench carries them through the runs that write every memory and reset around writes
[[extra_bench]]
top = "ortler_nbm_tb"
files = ["build/eco/src/tb/bench_pkg.sv", "build/eco/src/tb/ahb_master.sv", "build/eco/src/tb/neighbor.sv", "build/eco/src/tb/receiver.sv", "build/eco/src/tb/ortler_nbm_tb.sv", "build/eco/src/tb/sram_rules.sv"]
plusargs = ["+test=mem_access", "+test=sram_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the interface manual leaves HBURST, HPROT and HMASTLOCK unused and decodes only HADDR[19:0]"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, because bursts are served as single transfers"

[[allow]]
what = "constant_output"
names = ["rpt_data[19]", "rpt_data[20]", "rpt_data[21]"]
reason = "report bits 21 to 19 carry metric bits 31 to 29, which are always 0 because the metric fits in 29 bits"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released by reset_sync on each clock. The block-reset detector samples each port by a synchronizer on the ungated core clock"

[[crossing]]
scheme = "synchroniser"
from = ["stop_req", "tune_ack"]
reason = "asynchronous handshake inputs from the clock unit and the receiver"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.arm", "u_capture.filled", "u_config_regs.enable", "u_stop_control.stop_ack", "u_clock_reset.srst_reg_n", "u_clock_reset.u_smp_reset.held_n"]
reason = "levels between domains: buffer grants and filled flags, the synchronized enable, and the stop and reset status that the fabric side reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.heartbeat", "u_capture.arm_echo"]
reason = "levels from the sample side to the scheduler: the heartbeat that its watchdog follows and the echo of each buffer grant"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_req", "u_ahb_slave.smp_req", "u_config_regs.core_ack", "u_capture.smp_ack"]
reason = "four-phase request and acknowledge of the core and sample bridges"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_address", "u_ahb_slave.core_wdata", "u_ahb_slave.core_write", "u_ahb_slave.core_tag", "u_ahb_slave.smp_address", "u_ahb_slave.smp_tag"]
reason = "bridge access fields, held by the fabric side while its request is high and taken by the target after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.core_rdata", "u_config_regs.core_ack_tag", "u_config_regs.core_error", "u_cap_mem*.a_rdata", "u_capture.answer_memory", "u_capture.answer_status", "u_capture.status_word", "u_capture.smp_ack_tag", "u_capture.smp_error"]
reason = "bridge answers, held by the target while its acknowledge is high and taken by the fabric side after the synchronized acknowledge"

# the derivative's outline, derived by flow/outline.py from the placed layout (plan, section
# Outline): the fullest lane fence at 79.5% with its spare cells, which gives 62.1% overall
[[goal]]
figure = "die_area_um2"
max = 6037300

[decks]
# the release deck set: the extra rules run on one core and take over an hour at this size
extra_rules = false

# the change of release 2.1 is made in metal on the release 2.0 layout: every cell stays where it
# is, and only the spare cells used and the registers that they feed change connections
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_51_nand2", "spare_53_nand0", "spare_53_nand1", "spare_53_nor0", "spare_54_flop1", "spare_54_inv0", "spare_54_inv1", "spare_54_nand0", "spare_54_nand1", "spare_54_nand2", "spare_58_inv0", "spare_58_inv1", "spare_58_mux0", "spare_58_nand0", "spare_58_nand1", "spare_58_nand2", "spare_58_nor0", "spare_58_nor1", "spare_58_nor2", "spare_59_nand0", "u_config_regs.core_error$_DFFE_PP0P_", "u_config_regs.core_rdata[0]$_DFFE_PP0P_", "u_config_regs.core_rdata[9]$_DFFE_PP0P_", "u_config_regs.core_rdata[14]$_DFFE_PP0P_"]
reason = "the 20 spare cells that the change wires in place of their ties (build/eco/spares_used.txt lists them), which keep their places and the flip-flop its clock, and the 4 registers whose next state it takes from them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets of the trial of the change (flow/eco_spares.py): 20 new ones, 6 signals found by
# function and 5 register outputs that gain loads, the old next states of the 4 rewired registers,
# the block-reset net that the flip-flop joins and 14 tie nets that lose spare inputs; none released
[[goal]]
figure = "nets_rerouted"
min = 50
max = 50
