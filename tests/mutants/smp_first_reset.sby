[tasks]
proof
reach
unloaded

[options]
multiclock on
proof: mode prove
reach: mode cover
reach: depth 40
unloaded: mode bmc
unloaded: depth 30

[engines]
proof: abc pdr
reach: smtbmc yices
unloaded: smtbmc yices

[script]
proof: read_slang -G MAX_PASSES=2 --top capture_reader_mutant capture_reader_mutant.sv
reach: read_slang -G MAX_PASSES=2 --top capture_reader_mutant capture_reader_mutant.sv
unloaded: read_slang -G MAX_PASSES=2 --top capture_reader_mutant capture_reader_unloaded.sv
read_verilog -sv -formal smp_first_miter.sv
prep -top smp_first_miter

# the mutant's register starts anywhere
setattr -unset init capture_reader_mutant/w:smp_first_mutant
select -assert-count 1 capture_reader_mutant/w:smp_first_mutant
select -assert-none capture_reader_mutant/w:smp_first_mutant %ci1 a:init %i

[files]
capture_reader_mutant.sv
capture_reader_unloaded.sv
smp_first_miter.sv
