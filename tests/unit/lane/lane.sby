[tasks]
proof
cover
early
late
no_load
free_passes

[options]
multiclock on
proof: mode prove
proof: depth 4
cover: mode cover
cover: depth 90
early: mode bmc
early: depth 40
late: mode bmc
late: depth 40
no_load: mode bmc
no_load: depth 40
free_passes: mode bmc
free_passes: depth 40

[engines]
smtbmc yices

[script]
proof: read_slang --top lane --ignore-assertions sincos_table.sv nco.sv rotator.sv correlator.sv clock_gate.sv sg13g2_slgcp_1.sv lane.sv
cover: read_slang --top lane --ignore-assertions sincos_table.sv nco.sv rotator.sv correlator.sv clock_gate.sv sg13g2_slgcp_1.sv lane.sv
early: read_slang --top lane --ignore-assertions sincos_table.sv nco.sv rotator.sv correlator.sv clock_gate.sv sg13g2_slgcp_1.sv lane_early.sv
late: read_slang --top lane --ignore-assertions sincos_table.sv nco.sv rotator.sv correlator.sv clock_gate.sv sg13g2_slgcp_1.sv lane_late.sv
no_load: read_slang --top lane --ignore-assertions sincos_table.sv nco.sv rotator.sv correlator.sv clock_gate.sv sg13g2_slgcp_1.sv lane_no_load.sv
free_passes: read_slang --top lane --ignore-assertions sincos_table.sv nco.sv rotator.sv correlator.sv clock_gate.sv sg13g2_slgcp_1.sv lane.sv
read_slang --top lane_release sincos_table_release.sv nco_release.sv rotator_release.sv correlator_release.sv lane_release.sv
proc
setattr -mod -unset top
flatten
memory
opt_clean

# both copies show their registers, and give up their arithmetic to the miter
expose lane/w:datapath_clk lane/w:draining lane/w:u_clock_gate.u_gate.enable_latch
expose lane*/w:u_nco.inc_next lane*/w:u_nco.inc_cur lane*/w:u_nco.phase lane*/w:u_rotator.sample_i lane*/w:u_rotator.sample_q
expose lane*/w:u_rotator.cosine lane*/w:u_rotator.sine lane*/w:u_correlator.line_sum[0] lane*/w:u_correlator.line_difference[0]
expose lane*/w:u_correlator.swap lane*/w:u_correlator.negate_i lane*/w:u_correlator.negate_q
expose lane*/w:fill lane*/w:tag_valid lane*/w:tag_first lane*/w:tag_last lane*/w:timing
expose -input lane*/w:u_rotator.i_cosine lane*/w:u_rotator.q_sine lane*/w:u_rotator.q_cosine lane*/w:u_rotator.i_sine
expose -input lane*/w:u_correlator.partial_i lane*/w:u_correlator.partial_q lane*/w:u_correlator.correction_i lane*/w:u_correlator.correction_q
expose -input lane*/w:u_correlator.corr_i lane*/w:u_correlator.corr_q lane*/w:high_squares lane*/w:cross_products lane*/w:low_squares lane*/w:metric

proof: read_verilog -sv -formal lane_cut.sv lane_miter.sv
cover: read_verilog -sv -formal lane_cut.sv lane_miter.sv
early: read_verilog -sv -formal lane_cut.sv lane_miter.sv
late: read_verilog -sv -formal -DANY_GATE lane_cut.sv lane_miter.sv
no_load: read_verilog -sv -formal -DPORTS_ONLY lane_cut.sv lane_miter.sv
free_passes: read_verilog -sv -formal -DFREE_PASSES lane_cut.sv lane_miter.sv
prep -top lane_miter
setundef -zero -init

[files]
