# a mode at each repair corner, on the saved stage named by input_stage
foreach lef $lef_files {
    read_lef $lef
}
foreach corner $timing_corners {
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
}
read_db $out_dir/$input_stage.odb

set mode_sdc [list func $sdc_file shift $shift_sdc_file]
set scenes {}
proc load_mode { mode } {
    global mode_sdc timing_corners corner_libs scenes wire_capacitance_scale
    set_mode $mode
    read_sdc [dict get $mode_sdc $mode]
    if { [info exists ::clock_tree_built] && $::clock_tree_built } {
        set_propagated_clock [all_clocks]
    }
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
        lappend scenes ${mode}_$corner
        scale_wire_capacitance ${mode}_$corner [dict get $wire_capacitance_scale $corner]
    }
    set_mode func
}

# wire capacitance of each corner as the sign-off extracts it
# The platform's values are nominal, and the sign-off times the slow corner with 1.12 times the
# nominal capacitance and the fast one with 0.88. Repair on the nominal values left long nets
# 90 ps short at the slow corner, so each scene gets the platform's values scaled.
proc scale_wire_capacitance { scene scale } {
    global platform_dir
    set script [open $platform_dir/setRC.tcl]
    while { [gets $script line] >= 0 } {
        if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s(.*)-capacitance\s+(\S+)(.*)$} $line -> command head value tail] } {
            $command {*}$head -capacitance [expr { $value * $scale }] {*}$tail -corner $scene
        }
    }
    close $script
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
