[tasks]
proof
cover
tie
first_pass

[options]
multiclock on
proof: mode prove
proof: depth 30
cover: mode cover
cover: depth 60
tie: mode bmc
tie: depth 40
first_pass: mode bmc
first_pass: depth 40

[engines]
smtbmc yices

[script]
proof: read_slang --top peak_merge --top peak_merge_release -G LANES=8 --ignore-assertions clock_gate.sv sg13g2_slgcp_1.sv sram_stub.sv peak_select.sv peak_merge.sv peak_select_release.sv sw_port_arbiter_release.sv peak_merge_release.sv
cover: read_slang --top peak_merge --top peak_merge_release -G LANES=8 --ignore-assertions clock_gate.sv sg13g2_slgcp_1.sv sram_stub.sv peak_select.sv peak_merge.sv peak_select_release.sv sw_port_arbiter_release.sv peak_merge_release.sv
tie: read_slang --top peak_merge --top peak_merge_release -G LANES=8 --ignore-assertions clock_gate.sv sg13g2_slgcp_1.sv sram_stub.sv peak_select_tie.sv peak_merge.sv peak_select_release.sv sw_port_arbiter_release.sv peak_merge_release.sv
first_pass: read_slang --top peak_merge --top peak_merge_release -G LANES=8 --ignore-assertions clock_gate.sv sg13g2_slgcp_1.sv sram_stub.sv peak_select.sv peak_merge_first_pass.sv peak_select_release.sv sw_port_arbiter_release.sv peak_merge_release.sv
proc
setattr -mod -unset top
flatten
memory
opt_clean

# the event stages, the writes, the sweep counter and the running best's valid bit of both as
# ports
expose peak_merge*/w:sweep_address peak_merge*/w:a_event peak_merge*/w:b_event peak_merge*/w:stage_event peak_merge*/w:write_active
expose peak_merge*/w:write_pair peak_merge*/w:running_valid

read_verilog -sv -formal peak_miter.sv
prep -top peak_miter
setundef -zero -init

[files]
