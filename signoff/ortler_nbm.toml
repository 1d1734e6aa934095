include = ["signoff/ortler_nbm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/ortler_nbm.v"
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
files = ["tb/bench_pkg.sv", "tb/ahb_master.sv", "tb/neighbor.sv", "tb/receiver.sv", "tb/ortler_nbm_tb.sv", "tb/sram_rules.sv"]
plusargs = ["+test=mem_access +watchdog=1", "+test=sram_reset +watchdog=1"]

# the latency of a register access to the idle block at both core clocks, which the main bench
# does not bound: one more fabric cycle on every core access (a forward held back, an answer taken
# late) fails it
[[extra_bench]]
top = "ahb_latency_tb"
files = ["tests/bench/ahb_latency_tb.sv"]
plusargs = ["+test=latency", "+test=latency +period_ns=7.8125"]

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
scheme = "reset"
from = ["u_clock_reset.block_reg_n"]
modes = ["func"]
reason = "the block reset, asserted asynchronously and released by its own reset_sync on the fabric and the sample clock, for the handshake ends of the bridges"

[[crossing]]
scheme = "synchroniser"
from = ["stop_req", "tune_ack"]
reason = "asynchronous handshake inputs from the clock unit and the receiver"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.arm", "u_capture.filled", "u_config_regs.enable", "u_stop_control.stop_ack", "u_clock_reset.srst_reg_n", "u_clock_reset.smp_bridge_ready"]
reason = "levels between domains: buffer grants and filled flags, the synchronized enable, and the stop and reset status that the fabric side reads, in which each far domain reports itself in reset while the block reset holds its end of the bridge"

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
reason = "bridge access fields, loaded with the request and held until it is answered, also through a fabric reset, since only the block reset clears the bridge ends; taken by the target after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.core_rdata", "u_config_regs.core_ack_tag", "u_config_regs.core_error", "u_cap_mem*.a_rdata", "u_capture.answer_memory", "u_capture.answer_status", "u_capture.status_word", "u_capture.smp_ack_tag", "u_capture.smp_error"]
reason = "bridge answers, held by the target while its acknowledge is high (core end) or from its toggle until the next request (sample end, whose fields no reset clears); taken by the fabric side only after the synchronized acknowledge of its own request, since it forwards no access while either end of the bridge is held in reset"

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
