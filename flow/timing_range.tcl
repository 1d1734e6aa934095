# slack of every endpoint, the worst of each kind of check and of the clock gate enables by kind,
# and the clock arrival of chosen registers, in one mode at one corner on one SPEF, with the core
# clock at PERIOD, as lines of a table that flow/timing_range.py reads. The constraints as read go
# beside the table, so that their port references can be set against the sign-off's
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

# as the sign-off times a mode and corner: the parasitics first, so that the port budgets take
# their reference register from the built tree, then the constraints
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
# A name is looked up as it stands, since an index in an instance name would read as a pattern.
# A macro's bus pin is only found by its plain name.
proc glob_of { name } {
    return [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $name]
}
set block [ord::get_db_block]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
        continue
    }
    set pin [get_pins -quiet [glob_of $name]]
    if { [llength $pin] != 1 } {
        set pin [get_pins -quiet $name]
    }
    set port [$block findBTerm $name]
    if { [llength $pin] == 1 } {
        set net [get_nets -quiet -of_objects $pin]
        set loaded [expr { $net ne "NULL" && [llength $net] == 1
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 }]
    } elseif { $port ne "NULL" } {
        set loaded [expr { [$port getNet] ne "NULL" && [[$port getNet] getITermCount] > 0 }]
    } else {
        error "annotation report line not understood: $line"
    }
    if { $loaded } {
        error "driven nets have no parasitics in $spef_file, such as $name"
    }
}

set constraints_file [file rootname $table_file].sdc
write_sdc -digits 6 $constraints_file

set table [open $table_file.part w]
puts $table [join [list source $def_file $spef_file $mode $corner $period] \t]
puts $table [join [list constraints $constraints_file] \t]
foreach clock [all_clocks] {
    puts $table [join [list clock [get_name $clock] [format %.6f [get_property $clock period]]] \t]
}

# the worst end of each check as slack, startpoint and endpoint, since a later search frees the
# path ends of an earlier one
proc keep_worst { name path_end } {
    upvar worst worst
    set slack [get_property $path_end slack]
    if { ![info exists worst($name)] || $slack < [lindex $worst($name) 0] } {
        set worst($name) [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}

# every endpoint once in each path group, the sign-off's way of listing them. No group can hold
# more ends than the design has pins
set group_ends [expr { [llength [get_pins -hierarchical *]] + [llength [all_outputs]] }]
array set worst {}
foreach side {max min} {
    set data [dict get {max setup min hold} $side]
    set asynchronous [dict get {max recovery min removal} $side]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $group_ends -endpoint_path_count 1] {
        set endpoint [get_property $path_end endpoint]
        set role [$path_end check_role]
        set port [get_property $endpoint is_port]
        puts $table [join [list path $side $role [format %.6f [get_property $path_end slack]] \
            [get_full_name $endpoint] [get_full_name [get_property $path_end startpoint]] $port] \t]
        if { $port } {
            keep_worst output_$data $path_end
        } else {
            keep_worst [expr { $role eq $asynchronous ? $asynchronous : $data }] $path_end
        }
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
    if { [info exists worst($check)] } {
        lassign $worst($check) slack startpoint endpoint
        puts $table [join [list check $check [format %.6f $slack] $startpoint $endpoint] \t]
    } else {
        puts $table [join [list check $check none] \t]
    }
}

# Clock arrival at the clock pins of the named registers, each name standing for the register
# that synthesis named after it ($ and a suffix) too, and * for any run of characters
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
