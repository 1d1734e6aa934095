# worst slack of each kind of check, of the clock gate enables by kind, and the clock arrival of
# chosen registers, in one mode at one corner on one SPEF, with the core clock at PERIOD. Timed as
# flow/parasitics_timing.tcl times, as lines of a table that flow/timing_range.py reads
source flow/settings.tcl
source flow/clock_gates.tcl

set def_file [setting DEF $out_dir/final.def]
set spef_file [setting SPEF $out_dir/final.spef]
set mode [setting MODE func]
set corner [setting CORNER slow]
set period [setting PERIOD ""]
set table_file [setting TABLE $out_dir/timing_${mode}_${corner}_$period.tsv]
set mode_sdc [dict get [list func [setting SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]] $mode]
set watched_names [setting WATCHED_REGISTERS ""]
set bank_names [setting BANK_REGISTERS ""]

if { ![string is double -strict $period] || $period <= 0 } {
    error "PERIOD must be the core clock period in ns, not '$period'"
}
if { [llength $watched_names] == 0 || [llength $bank_names] == 0 } {
    error "WATCHED_REGISTERS and BANK_REGISTERS must each name at least one register"
}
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
set ::core_period $period
read_sdc $mode_sdc
foreach clock [all_clocks] {
    if { ![get_property $clock is_virtual] } {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# a SPEF of another layout leaves loaded nets without wires, which would be timed as ideal. Pins
# that drive nothing, such as spare cell outputs and unused ports, need no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] } {
    error "no count of unannotated drivers in the annotation report"
}
set loaded_unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
        continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
        set net [get_nets -quiet -of_objects $pin]
    } elseif { [llength [get_ports -quiet $name]] == 1 } {
        set net [get_nets -quiet $name]
    } else {
        error "annotation report line not understood: $line"
    }
    if { [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
        lappend loaded_unannotated $name
    }
}
if { [llength $loaded_unannotated] > 0 } {
    error "[llength $loaded_unannotated] driven nets have no parasitics in $spef_file, such as\
        [lindex $loaded_unannotated 0]"
}

set table [open $table_file.part w]
puts $table [join [list source $def_file $spef_file $mode $corner $period] \t]
foreach clock [all_clocks] {
    puts $table [join [list clock [get_name $clock] [format %.6f [get_property $clock period]]] \t]
}

proc end_row { check path_end } {
    if { $path_end eq "" } {
        return [join [list check $check none] \t]
    }
    return [join [list check $check [format %.6f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
}

proc keep_worst { name path_end } {
    upvar worst worst
    if { ![info exists worst($name)] || [get_property $path_end slack] < [get_property $worst($name) slack] } {
        set worst($name) $path_end
    }
}

# Each group lists its worst ends, so more ends than the output ports can fill, a rise and a fall
# each, hold the group's worst end at a cell pin. The ports are timed on their own
array set worst {}
set group_ends [expr { 2 * [llength [all_outputs]] + 1 }]
foreach side {max min} {
    set data [dict get {max setup min hold} $side]
    set asynchronous [dict get {max recovery min removal} $side]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $group_ends -endpoint_path_count 1] {
        if { [get_property [get_property $path_end endpoint] is_port] } {
            continue
        }
        keep_worst [expr { [$path_end check_role] eq $asynchronous ? $asynchronous : $data }] $path_end
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
        keep_worst output_$data $path_end
    }
}

# the enable pin of each clock gate, as make gate-paths times it
set gates [clock_gates [ord::get_db_block]]
dict for {inst entry} $gates {
    set kind [lindex $entry 0]
    set pin [get_pins "[$inst getName]/GATE"]
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
        if { $path_end ne "" } {
            keep_worst gate_[dict get {max setup min hold} $side]_$kind $path_end
        }
    }
}

foreach check {setup output_setup recovery gate_setup_root gate_setup_lane gate_setup_bank
    hold output_hold removal gate_hold_root gate_hold_lane gate_hold_bank} {
    puts $table [end_row $check [expr { [info exists worst($check)] ? $worst($check) : "" }]]
}

# Clock arrival at the clock pins of the named registers, each name standing for the register
# that synthesis named after it ($ and a suffix) too, and * for any run of characters
proc glob_of { name } {
    return [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $name]
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set full [get_full_name $pin]
    set instance [string range $full 0 [expr { [string last / $full] - 1 }]]
    regsub {\$.*$} $instance {} base
    lappend clock_pins [list $base $pin]
}
foreach {role names} [list watched $watched_names bank $bank_names] {
    foreach name $names {
        set found 0
        foreach entry $clock_pins {
            lassign $entry base pin
            if { ![string match [glob_of $name] $base] } {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            foreach clock [get_property $pin clocks] {
                if { $early eq "" || $late eq "" } {
                    continue
                }
                puts $table [join [list register $role $name [get_full_name $pin] [get_name $clock] \
                    [format %.6f $early] [format %.6f $late]] \t]
                incr found
            }
        }
        if { $found == 0 } {
            error "no clocked register named $name"
        }
    }
}
puts $table end
close $table
file rename -force $table_file.part $table_file
