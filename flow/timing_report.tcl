# worst slack, total negative slack and failing ends of a path group
proc slack_summary { group scene side } {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $group -scene $scene -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [get_property $path_end slack]
    }
    if { $worst ne "" && $worst < 0 } {
        foreach path_end [find_timing_paths -path_group $group -scene $scene -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr { $total + [get_property $path_end slack] }]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# worst slack over every scene and path group
proc worst_slack { side } {
    global scenes
    set worst ""
    foreach scene $scenes {
        foreach path_end [find_timing_paths -scene $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if { $worst eq "" || $slack < $worst } {
                set worst $slack
            }
        }
    }
    return $worst
}

# area, slack of every clock in every scene and the worst paths, into reports/STAGE.rpt
proc stage_report { stage } {
    global out_dir scenes
    file mkdir $out_dir/reports
    set file_name $out_dir/reports/$stage.rpt
    set report [open $file_name w]

    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set clock_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
        if { [$master isBlock] } {
            set macro_area [expr { $macro_area + $area }]
        } elseif { [$master getType] eq "CORE" } {
            set cell_area [expr { $cell_area + $area }]
            incr cells
            if { [string match clkbuf* [$inst getName]] || [string match clock_delay* [$inst getName]] } {
                incr clock_cells
            }
        }
    }
    set lines [list "stage $stage" \
        [format "cell area    %10.0f um2 in %d cells, %d of them in clock trees" $cell_area $cells $clock_cells] \
        [format "utilization  %10.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]] \
        "" [format "%-12s %-10s %9s %10s %7s %9s %10s %7s" scene clock "setup WNS" TNS failing "hold WNS" TNS failing]]
    foreach scene $scenes {
        set_mode [lindex [split $scene _] 0]
        foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
            lassign [slack_summary $group $scene max] setup_worst setup_total setup_failing
            lassign [slack_summary $group $scene min] hold_worst hold_total hold_failing
            if { $setup_worst eq "" && $hold_worst eq "" } {
                continue
            }
            lappend lines [format "%-12s %-10s %9s %10.3f %7d %9s %10.3f %7d" $scene $group \
                [expr { $setup_worst eq "" ? "-" : [format %.3f $setup_worst] }] $setup_total $setup_failing \
                [expr { $hold_worst eq "" ? "-" : [format %.3f $hold_worst] }] $hold_total $hold_failing]
        }
    }
    set_mode func
    foreach line $lines {
        puts $report $line
        puts $line
    }
    close $report

    foreach scene $scenes {
        foreach side {max min} {
            report_checks -scene $scene -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
                -digits 3 >> $file_name
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name
    puts "report written to $file_name"
}
