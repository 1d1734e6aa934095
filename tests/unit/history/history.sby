[tasks]
proof
base
step
remainder
unsigned_top
scan_early
first_kept

[options]
proof: mode prove
proof: depth 4
base: mode bmc
base: depth 6
step: mode prove
step: depth 4
remainder: mode bmc
remainder: depth 14
unsigned_top: mode bmc
unsigned_top: depth 14
scan_early: mode bmc
scan_early: depth 14
first_kept: mode bmc
first_kept: depth 14

[engines]
proof: smtbmc yices
base: abc bmc3
step: smtbmc --induction z3
remainder: smtbmc yices
unsigned_top: smtbmc yices
scan_early: smtbmc yices
first_kept: smtbmc yices

[script]
proof: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
base: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
step: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
remainder: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history_remainder.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
unsigned_top: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history_unsigned_top.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
scan_early: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history_scan_early.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
first_kept: read_slang --top history --top history_release --ignore-assertions macro_box.sv sram_1p_256x64.sv sw_port_arbiter.sv history_first_kept.sv sram_1p_256x64_release.sv sw_port_arbiter_release.sv history_release.sv
proc
setattr -mod -unset top
flatten
memory
opt_clean

# both copies show their registers, and take the macros' read data from the miter
expose -dff history history_release
expose history_release/w:operation
expose -input history*/w:u_hist_mem*.macro_dout
delete history*/t:RM_IHPSG13_1P_256x64_c2_bm_bist

read_verilog -sv -formal history_miter.sv
prep -top history_miter
setundef -zero -init

[files]
