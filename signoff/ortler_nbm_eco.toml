include = ["signoff/ortler_nbm.limits.toml", "signoff/power_sources.toml"]
name = "ortler_nbm-eco"
design = "build/eco/bench-6.25ns/design.json"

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
plusargs = ["+test=mem_access +watchdog=1", "+test=sram_reset +watchdog=1"]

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

# the outline of release 4.0, derived by flow/outline.py from the routed layout at 160 MHz (plan,
# section Outline): 62% utilization at 1.6:1, with the fullest lane fence at 78.0%
[[goal]]
figure = "die_area_um2"
max = 6108204

# release 3.0: 20% below release 2.1's 174.870 mW on the same workload and power settings
[[goal]]
figure = "power_mw"
max = 139.896

[decks]
# the release deck set: the extra rules run on one core and take over an hour at this size
extra_rules = false

# Release 4.1 is made in metal on the release 4.0 layout: every cell stays where it is, and only the
# spare cells used and the cells whose inputs the change moves have other connections.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["_103694_", "_104100_", "_104742_", "_129456_", "_159268_", "_159269_", "_159270_", "_159271_", "_159272_", "_159274_", "_159276_", "_159278_", "_173685_", "_186451_", "spare_36_buf0", "spare_36_inv1", "spare_36_nand0", "spare_36_nand1", "spare_42_inv1", "spare_42_nand2", "spare_51_flop2", "spare_51_inv0", "spare_51_inv1", "spare_51_nand0", "spare_51_nand1", "spare_51_nand2", "spare_51_oai0", "spare_52_nand0", "spare_52_nand1", "spare_54_inv0", "spare_54_nand1", "spare_54_nand2", "spare_54_nor2", "spare_55_aoi0", "spare_55_inv0", "spare_55_inv1", "spare_55_mux0", "spare_55_nand0", "spare_55_nand1", "spare_55_nand2", "spare_55_nor0", "spare_55_nor1", "spare_55_nor2", "spare_55_oai0", "spare_55_xnor1", "spare_56_aoi0", "spare_56_flop0", "spare_56_inv0", "spare_56_nand0", "spare_56_nand1", "spare_56_nand2", "spare_56_nor2", "spare_56_oai0", "spare_60_aoi0", "spare_60_flop2", "spare_60_inv0", "spare_60_inv1", "spare_60_nor0", "spare_60_nor1", "spare_61_aoi0", "spare_61_flop0", "spare_61_inv1", "spare_61_nand0", "spare_61_nand1", "spare_61_nand2", "spare_61_nor1", "spare_61_oai0", "spare_61_xnor0", "spare_62_inv1", "spare_62_nand0", "u_config_regs.core_rdata[10]$_DFF_PP0_", "u_config_regs.core_rdata[11]$_DFF_PP0_", "u_config_regs.core_rdata[9]$_DFF_PP0_"]
reason = "the 56 spare cells that the change wires in place of their ties (build/eco/spares_used.txt lists them), which keep their places and the flip-flops their clocks, and the 17 cells whose inputs it moves: the next state of three read data registers, the gates before the quiet count's four registers and the hold's four registers, the withdrawal's gate, the clock gate enable's gate and the four gates of the memory keep's compares in the search control and the peak merge (build/eco/patch.tcl); the list is the stage's, from build/eco/patch_summary.txt"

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

# the nets of the trial of the change (flow/eco_spares.py): 60 new ones, and 67 that gain or lose a
# pin: signals and register outputs that gain loads, the old inputs that the moved pins leave,
# four block-reset nets that the flip-flops join, the tie nets that lose spare inputs and the five
# nets of the memory keep's compares; none released
[[goal]]
figure = "nets_rerouted"
min = 127
max = 127
