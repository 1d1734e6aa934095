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

    # Where the second route draws the same point of five shapes again on a pin of a spare cell,
    # as on the tie net of a spare cluster, that cell moves by the fewest sites that leave it in
    # free space of its row, or is mirrored in its place where the row is full, and its nets are
    # routed again, so that its pins are reached another way. Spare gates drive nothing, and the fill comes later. A spare flip-flop stays on its clock.
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved {}
    set reroute {}
    foreach finding [split_nets $block] {
        lassign $finding name reason
        foreach {match x y} [regexp -all -inline {meet at \S+ \(([-0-9.]+), ([-0-9.]+)\)} $reason] {
            set x [expr { round($x * $dbu) }]
            set y [expr { round($y * $dbu) }]
            foreach iterm [[$block findNet $name] getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if { ![string match spare_* [$inst getName]] || $inst in $moved
                     || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
                    continue
                }
                set clocked 0
                foreach pin [$inst getITerms] {
                    if { [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK" } {
                        set clocked 1
                    }
                }
                if { $clocked } {
                    continue
                }
                set step [[[lindex [$block getRows] 0] getSite] getWidth]
                set core [$block getCoreArea]
                lassign [$inst getLocation] x0 y0
                set width [expr { [$box xMax] - [$box xMin] }]
                set row_cells {}
                foreach other [$block getInsts] {
                    set other_box [$other getBBox]
                    if { $other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
                        lappend row_cells [list [$other_box xMin] [$other_box xMax]]
                    }
                }
                set place ""
                for { set distance 1 } { $distance <= 40 && $place eq "" } { incr distance } {
                    foreach sites [list $distance -$distance] {
                        set x1 [expr { [$box xMin] + $sites * $step }]
                        if { $x1 < [$core xMin] || $x1 + $width > [$core xMax] } {
                            continue
                        }
                        set free 1
                        foreach span $row_cells {
                            if { [lindex $span 0] < $x1 + $width && [lindex $span 1] > $x1 } {
                                set free 0
                                break
                            }
                        }
                        if { $free } {
                            set place [expr { $x0 + $sites * $step }]
                            break
                        }
                    }
                }
                lappend moved $inst
                if { $place ne "" } {
                    $inst setLocation $place $y0
                    puts "split net $name: [$inst getName] moved by [expr { ($place - $x0) / $step }] sites"
                } else {
                    set mirror [dict get {R0 MY MY R0 R180 MX MX R180} [$inst getOrient]]
                    $inst setOrient $mirror
                    $inst setLocation $x0 $y0
                    puts "split net $name: [$inst getName] mirrored in its place, no free sites within 40"
                }
                foreach pin [$inst getITerms] {
                    set net [$pin getNet]
                    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $reroute } {
                        if { [$net getWire] ne "NULL" } {
                            odb::dbWire_destroy [$net getWire]
                        }
                        lappend reroute [$net getName]
                    }
                }
            }
        }
    }
    if { [llength $reroute] > 0 } {
        detailed_route -output_drc $out_dir/reports/route_drc.rpt -first_nets $reroute -no_timing
        puts "routed a third time: [join $reroute {, }]"
    }

    # A net whose pins stay in pieces stops the stage. A net that draws a point of five shapes
    # even then is left to the sign-off's parasitics check, which fails on a net that its
    # extraction reads in pieces.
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
