lassign $argv out file_list sdc
set parameters [lrange $argv 3 end]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# wires from the layers, not from a wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# registers keep their polarity, since the equivalence checks pair each with its source.
# SYNTH_REGISTERS=keep also keeps constant and equal registers, only to measure what the sign-off's
# old pairing by name cost, and that netlist must not go to layout.
set registers free
if {[info exists ::env(SYNTH_REGISTERS)] && $::env(SYNTH_REGISTERS) ne ""} {
    set registers $::env(SYNTH_REGISTERS)
}
if {$registers ni {keep free}} {
    error "SYNTH_REGISTERS is keep or free, not $registers"
}
set_register_policy $registers
if {$registers eq "keep"} {
    set_keep_registers
}
set_design_rules -same_polarity

# sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
set options [list -top $::env(TOP) -ignore_assertions]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options $sources

# Every lane keeps its own copy of the registers below, which hold the same value in all lanes.
# Joined, one register drives readers in every lane region, and the placed block then had 31 to 45%
# more wire and missed setup after the clock tree in three of four runs, by up to 3.2 ns. Each lane
# has a list of its own, because registers that one list names all together may still be joined.
set lane_copies {u_correlator.negate_i u_correlator.negate_q u_correlator.correction_i
    u_correlator.correction_q u_rotator.sample_i u_rotator.sample_q result_pass tag_last}
set lanes 8
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set lanes $::env(LANES)
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set copies {}
    foreach name $lane_copies {
        lappend copies "g_lane\[$lane\].u_lane.$name\[*\]*"
    }
    set_dont_touch [get_cells $copies]
}

# constraints of the functional mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# clock gating of the register banks
# Off unless SYNTH_CLOCK_GATING=on, because eqcheck finds no proof for these gates behind the root
# gate, and the banks have instantiated gates in the RTL. Only the gate with a test pin is used. The
# tool ties that pin, and the step after the run moves it to scan_en. The clock and stop units run
# ahead of the root gate, the lanes have gates of their own, and the sample and fabric domains are
# too small to pay for gates.
set gating off
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""} {
    set gating $::env(SYNTH_CLOCK_GATING)
}
if {$gating eq "on"} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 16 \
        -except {u_clock_reset u_stop_control g_lane* u_capture u_ahb_slave}
} elseif {$gating ne "off"} {
    error "SYNTH_CLOCK_GATING is on or off, not $gating"
}

synthesize -stages $out/stages
write_hints $out/hints

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt

# cell count, with and without buffers and ties
set cells 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
set logic_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "logic_cells [expr {$cells - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "logic_area_um2 [format %.1f $logic_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
close $counts

write_netlist $out/$::env(TOP).v
