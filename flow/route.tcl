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

# Nets routed again, each named with its driver in flow/reroute_nets. The sign-off's extraction
# found a net of this netlist split in two although the router and the GDS join it. Routed once
# more with every other wire in place and without timing, it takes another way and extracts whole;
# routed with timing, or with another seed, it took the same way again. A listed net that is
# missing or has another driver belongs to another netlist and stops the stage.
set reroute {}
set listing [open flow/reroute_nets]
foreach line [split [read $listing] \n] {
    if { [string trim $line] eq "" || [string match "#*" [string trim $line]] } {
        continue
    }
    lassign $line name driver
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[[$net getFirstOutput] getInst] getName] ne $driver } {
        error "flow/reroute_nets: no net $name driven by $driver in this netlist"
    }
    odb::dbWire_destroy [$net getWire]
    lappend reroute $name
}
close $listing
if { [llength $reroute] > 0 } {
    detailed_route -output_drc $out_dir/reports/route_drc.rpt -first_nets $reroute -no_timing
    puts "routed again: [join $reroute {, }]"
}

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
