[tasks]
proof
free_wdata

[options]
proof: mode prove
free_wdata: mode bmc
free_wdata: depth 16

[engines]
proof: abc pdr
free_wdata: smtbmc yices

[script]
read_verilog -sv -lib sram_1p_256x32.sv sram_1p_512x64.sv
read_slang --top search_control --top search_control_mutant --ignore-assertions sw_port_arbiter.sv search_control.sv search_control_mutant.sv
proc
setattr -mod -unset top
flatten

# memories cut out: both copies take the same read data and show their pins
expose -input search_control*/w:uw_rdata search_control*/w:hyp_rdata
delete t:sram_1p_*
expose search_control*/w:uw_enable search_control*/w:uw_write search_control*/w:uw_address search_control*/w:hyp_enable search_control*/w:hyp_write search_control*/w:hyp_address search_control*/w:hyp_write_high search_control*/w:table_wdata

proof: read_verilog -sv -formal table_wdata_miter.sv
free_wdata: read_verilog -sv -formal -DFREE_WDATA table_wdata_miter.sv
prep -top table_wdata_miter
setundef -zero -init

[files]
sram_1p_256x32.sv
sram_1p_512x64.sv
sw_port_arbiter.sv
search_control.sv
search_control_mutant.sv
table_wdata_miter.sv
