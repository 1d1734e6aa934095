# every failing setup and hold endpoint of one mode and corner on one SPEF, with its start, slack and
# logic depth, as lines of a table that flow/timing_budget.py groups into classes. Timed as
# flow/parasitics_timing.tcl times
source flow/settings.tcl

set def_file [setting DEF $out_dir/final.def]
set spef_file [setting SPEF $out_dir/final.spef]
set mode [setting MODE func]
set corner [setting CORNER slow]
set table_file [setting TABLE $out_dir/budget_${mode}_$corner.tsv]
set mode_sdc [dict get [list func [setting SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]] $mode]

if { ![file isfile $spef_file] } {
    error "no SPEF $spef_file"
}
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_spef $spef_file
read_sdc $mode_sdc
foreach clock [all_clocks] {
    if { ![get_property $clock is_virtual] } {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set table [open $table_file.part w]
puts $table [join [list source $spef_file $mode $corner] \t]

# depth counts the cell outputs after the launching register's
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0.0]
    foreach path_end $ends {
        set outputs 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if { [get_property $pin is_port] } {
                continue
            }
            if { [get_property $pin direction] eq "output" } {
                incr outputs
            }
        }
        set start [get_property $path_end startpoint]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        puts $table [join [list end [dict get {max setup min hold} $side] \
            [format %.4f [get_property $path_end slack]] \
            [expr { $start_clock eq "" ? "-" : [get_name $start_clock] }] \
            [expr { $end_clock eq "" ? "-" : [get_name $end_clock] }] \
            [expr { max($outputs - 1, 0) }] \
            [get_full_name $start] [get_full_name [get_property $path_end endpoint]]] \t]
    }
}
puts $table end
close $table
file rename -force $table_file.part $table_file
