# clock arrivals and worst slacks of one mode and corner on one SPEF, as lines of a table that
# flow/compare_parasitics.py reads
source flow/settings.tcl

set def_file [setting DEF $out_dir/final.def]
set spef_file [setting SPEF $out_dir/final.spef]
set mode [setting MODE func]
set corner [setting CORNER slow]
set table_file [setting TABLE $out_dir/parasitics_${mode}_$corner.tsv]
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

# timed as the sign-off times: the SDC measures the mean clock arrival on the wires read before
# it, and virtual clocks stay ideal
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

# arrival of the rising edge at each register and macro clock pin
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
        continue
    }
    foreach clock [get_property $pin clocks] {
        puts $table [join [list sink [get_name $clock] [get_full_name $pin] \
            [format %.6f $early] [format %.6f $late]] \t]
    }
}

# nets of each tree, from the port through every cell whose output still carries the clock
set timing_scene [sta::cmd_scene]
foreach clock [all_clocks] {
    set pending {}
    foreach source [get_property $clock sources] {
        lappend pending {*}[get_nets -quiet [get_full_name $source]]
    }
    array unset seen
    while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $net]
        if { [info exists seen($name)] } {
            continue
        }
        set seen($name) 1
        set annotated 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if { [get_property $pin direction] eq "output" && ![sta::parasitics_annotated $pin $timing_scene] } {
                set annotated 0
            }
            if { [get_property $pin direction] ne "input" } {
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if { [llength [get_property $output clocks]] > 0 } {
                    lappend pending {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        puts $table [join [list clock_net [get_name $clock] $name $annotated] \t]
    }
}

# worst setup and hold slack of each path group
foreach side {max min} {
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
        foreach path_end [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1] {
            puts $table [join [list slack [dict get {max setup min hold} $side] $group \
                [format %.6f [get_property $path_end slack]] \
                [get_full_name [get_property $path_end endpoint]]] \t]
        }
    }
}
puts $table end
close $table
file rename -force $table_file.part $table_file
