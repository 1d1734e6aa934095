source flow/settings.tcl
source flow/timing_report.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
set input_stage cts
source flow/scenes.tcl
load_mode func
load_mode shift

# global routing. The router stops where wires do not fit the tracks, which is the overflow
# that ends the flow; edges over their adjusted capacity are only reported.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $out_dir/reports
set congestion_file $out_dir/reports/congestion.rpt
proc congested_edges { file_name } {
    set edges 0
    if { [file exists $file_name] } {
        set report [open $file_name]
        while { [gets $report line] >= 0 } {
            if { [string match "violation type:*" $line] } {
                incr edges
            }
        }
        close $report
    }
    return $edges
}

file delete $congestion_file
set stage_start [clock seconds]
if { [catch { global_route -congestion_report_file $congestion_file -verbose } message] } {
    write_def $out_dir/groute_failed.def
    error "global routing overflow ($message), see $congestion_file"
}
puts "global_route: [expr { [clock seconds] - $stage_start }] s"
puts "gcell edges over their adjusted capacity: [congested_edges $congestion_file]"

estimate_parasitics -global_routing
stage_report groute

# SRAM clock pins and scan branches on the routes' parasitics, which price long clock wires
# near the routed result where the placement's estimate is well off. Repairs follow, so that
# shift paths between domains get hold repair against the balanced tree.
set block [ord::get_db_block]
proc refresh_parasitics {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
clock_network
global_route -start_incremental
lead_sram_pins func_[lindex $timing_corners 0]
balance_scan_branches shift_[lindex $timing_corners 0]
report_clock_groups [list func_[lindex $timing_corners 0] shift_[lindex $timing_corners 0]]

# repair on the routes' parasitics, slew and load first; the routes of repaired nets can come out
# longer than their estimate, so another round follows while an end still misses
set stage_start [clock seconds]
hook repair_options
for { set round 1 } { $round <= $repair_rounds } { incr round } {
    if { $round > 1 } {
        global_route -start_incremental
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    file delete $congestion_file
    global_route -end_incremental -congestion_report_file $congestion_file
    estimate_parasitics -global_routing
    set setup_worst [worst_slack max]
    set hold_worst [worst_slack min]
    puts [format "repair round %d: worst setup %.3f ns, hold %.3f ns, %d gcell edges over their adjusted capacity" \
        $round $setup_worst $hold_worst [congested_edges $congestion_file]]
    if { $setup_worst >= 0 && $hold_worst >= 0 } {
        break
    }
}
puts "repair at global route: [expr { [clock seconds] - $stage_start }] s"

set stage_start [clock seconds]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
puts "antenna repair: [expr { [clock seconds] - $stage_start }] s"

estimate_parasitics -global_routing
stage_report groute_repaired

write_db $out_dir/groute.odb
write_def $out_dir/groute.def
