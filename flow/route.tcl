source flow/settings.tcl
source flow/timing_report.tcl
set ::clock_tree_built 1
set input_stage groute
source flow/scenes.tcl
load_mode func
load_mode shift

# detailed routing only on a layout that nearly meets the core clock
estimate_parasitics -global_routing
lassign [slack_summary core_clk func_[lindex $timing_corners 0] max] worst
if { $worst < $route_slack_limit } {
    error [format "core_clk misses by %.3f ns at global route, beyond %.2f ns: not routed" $worst $route_slack_limit]
}

set stage_start [clock seconds]
detailed_route -output_drc $out_dir/reports/route_drc.rpt
puts "detailed_route: [expr { [clock seconds] - $stage_start }] s"

# Nets that the sign-off's extraction can read in pieces (flow/split_nets.tcl) are routed once
# more with every other wire in place and without timing. Routed with timing, or with another
# seed, net5080 of release 3.0 took the same way again.
source flow/split_nets.tcl
set split [split_nets [ord::get_db_block]]
if { [llength $split] > 0 } {
    set reroute {}
    foreach finding $split {
        lassign $finding name reason
        puts "split net $name: $reason"
        set net [[ord::get_db_block] findNet $name]
        if { [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
        }
        lappend reroute $name
    }
    detailed_route -output_drc $out_dir/reports/route_drc.rpt -first_nets $reroute -no_timing
    puts "routed again: [join $reroute {, }]"

    # A net whose pins stay in pieces stops the stage. Where the second route draws the same
    # point of five shapes again, as net16651 of release 4.0's first route, the net is left to
    # the sign-off's parasitics check, which fails on a net that its extraction reads in pieces.
    set split [split_nets [ord::get_db_block]]
    set opens 0
    foreach finding $split {
        lassign $finding name reason
        if { [string match "*shapes meet at*" $reason] && ![string match "*pieces*" $reason] } {
            puts "split net $name after routing again: $reason, left to the sign-off's extraction"
        } else {
            puts "split net $name after routing again: $reason"
            incr opens
        }
    }
    if { $opens > 0 } {
        error "$opens nets still in pieces after routing again"
    }
}
puts "split nets: none in pieces"

write_db $out_dir/route.odb
write_def $out_dir/route.def

# plain fill; decap cells next to the rails break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

set antenna_faults [check_antennas -report_file $out_dir/reports/antenna.rpt]
puts "antenna violations: $antenna_faults"
set route_faults 0
if { [file exists $out_dir/reports/route_drc.rpt] } {
    set report [open $out_dir/reports/route_drc.rpt]
    while { [gets $report line] >= 0 } {
        if { [string match "violation type:*" $line] } {
            incr route_faults
        }
    }
    close $report
}
puts "router violations: $route_faults"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# timing on extracted wires, after the databases are written
write_extraction $out_dir/final
foreach scene $scenes {
    read_spef -corner $scene $out_dir/final_[lindex [split $scene _] end].spef
}
stage_report route

if { $route_faults > 0 || $antenna_faults > 0 } {
    error "$route_faults router and $antenna_faults antenna violations left"
}
