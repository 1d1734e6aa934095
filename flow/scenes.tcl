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
        set_wire_values [dict get $wire_capacitance_scale $corner] ${mode}_$corner
    }
    set_mode func
}

source flow/parasitics.tcl
set_wire_values 1.0
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
