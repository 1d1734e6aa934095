# the worst setup and hold slack into the enable of every clock gate, by kind, in one mode at one
# corner on one SPEF, timed as flow/parasitics_timing.tcl times
source flow/settings.tcl
source flow/clock_gates.tcl

set def_file [setting DEF $out_dir/final.def]
set spef_file [setting SPEF $out_dir/final.spef]
set mode [setting MODE func]
set corner [setting CORNER slow]
set mode_sdc [dict get [list func [setting SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]] $mode]

if { ![file isfile $spef_file] } {
    error "no file $spef_file"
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

# each gate's enable pin is a timing end; a gate whose enable has no path is an error
array set worst {}
set gates [clock_gates [ord::get_db_block]]
dict for {inst entry} $gates {
    set kind [lindex $entry 0]
    set pin [get_pins "[$inst getName]/GATE"]
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
        if { $path_end eq "" } {
            error "no path into [get_full_name $pin]"
        }
        set slack [get_property $path_end slack]
        set key $kind,$side
        if { ![info exists worst($key)] || $slack < [lindex $worst($key) 0] } {
            set worst($key) [list $slack [get_full_name $pin] [get_full_name [get_property $path_end startpoint]]]
        }
    }
}
foreach kind {root lane bank} {
    if { ![info exists worst($kind,max)] } {
        continue
    }
    set count [llength [dict keys [dict filter $gates script {inst entry} { expr { [lindex $entry 0] eq $kind } }]]]
    foreach side {max min} {
        lassign $worst($kind,$side) slack pin start
        puts [format "gate %-5s %-4s %-4s %3d gates  %-5s %7.3f ns into %s from %s" $mode $corner $kind $count \
            [expr { $side eq "max" ? "setup" : "hold" }] $slack $pin $start]
    }
}
