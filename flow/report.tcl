# alone, on a saved stage
if { ![info exists report_stage] } {
    source flow/settings.tcl
    set report_stage [setting STAGE place]
    foreach lef $lef_files {
        read_lef $lef
    }
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $out_dir/$report_stage.odb
    read_sdc $sdc_file
    source flow/parasitics.tcl
    set_wire_values 1.0
    estimate_parasitics -placement
}

file mkdir $out_dir/reports
set report_file $out_dir/reports/$report_stage.rpt
set report [open $report_file w]
proc say { channel text } {
    puts $channel $text
    puts $text
}

# area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set registers 0
set buffers 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
    if { ![$inst isPlaced] } {
        incr unplaced
    }
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
        continue
    }
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" } {
        incr registers
    }
    if { [string match *buf* [$master getName]] } {
        incr buffers
    }
}
say $report "stage $report_stage"
say $report [format "core area         %12.0f um2" $core_area]
say $report [format "cell area         %12.0f um2 in %d cells (%d registers, %d buffers)" \
    $cell_area $cells $registers $buffers]
say $report [format "macro area        %12.0f um2" $macro_area]
say $report [format "utilization       %12.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
say $report [format "unplaced          %12d" $unplaced]

# setup per clock at the report corner, derates and uncertainty from the constraints
say $report ""
say $report [format "%-10s %10s %10s %8s   (setup, %s corner)" clock WNS TNS failing $report_corner]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $name -path_delay max -corner $report_corner \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if { $worst eq "" } {
            set worst $slack
        }
        if { $slack < 0 } {
            set total [expr { $total + $slack }]
            incr failing
        } else {
            break
        }
    }
    if { $worst eq "" } {
        say $report [format "%-10s %10s" $name "no paths"]
    } else {
        say $report [format "%-10s %10.3f %10.3f %8d" $name $worst $total $failing]
    }
}

close $report

# worst path of each clock and of the reset recovery checks
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
    report_checks -path_group $group -path_delay max -corner $report_corner -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "report written to $report_file"
