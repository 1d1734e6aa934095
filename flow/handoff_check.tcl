# Without CHECK_ROLE the script runs itself once for each role at one mode and corner and
# compares the slack: the routed design under the flow's constraints, with and without the input
# drivers, the hand-off netlist, SPEF and SDC, and the Liberty model in a wrapper under that SDC.
source flow/settings.tcl

set mode [setting MODE func]
set corner [setting CORNER slow]
set layout [setting LAYOUT $out_dir/final]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set check_dir [setting CHECK_DIR $handoff_dir/check]
set role [setting CHECK_ROLE ""]
set written_limit [setting WRITTEN_TOLERANCE 0.001]
set output_limit [setting OUTPUT_TOLERANCE 0.1]
set flow_limit [setting FLOW_TOLERANCE 0.2]
set model_limit [setting MODEL_TOLERANCE 0.01]
set view ${design_top}_${mode}_$corner
set mode_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set result_file $check_dir/$view.$role

# worst slack of each path group and side: over the ends inside the block, from the inputs and
# at the outputs. The set_max_delay paths form the group path_delay.
proc write_slacks { file_name } {
    set groups [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous {{path delay}}]
    set outputs {}
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] 1
    }
    set out [open $file_name w]
    foreach side {max min} {
        foreach group $groups {
            set key [string map {" " _} $group]
            set worst(inside) ""
            set worst(outputs) ""
            # each end once, and one more than there are outputs, so that an inside end is among them
            foreach path_end [find_timing_paths -path_group [list $group] -path_delay $side \
                    -group_path_count [expr { [dict size $outputs] + 1 }] -endpoint_path_count 1] {
                set slack [get_property $path_end slack]
                if { [dict exists $outputs [get_full_name [get_property $path_end endpoint]]] } {
                    continue
                }
                if { $worst(inside) eq "" || $slack < $worst(inside) } {
                    set worst(inside) $slack
                }
            }
            # the outputs by a search of their own, since inside ends can outnumber them at the top
            foreach path_end [find_timing_paths -to [all_outputs] -path_group [list $group] -path_delay $side \
                    -group_path_count 1] {
                set worst(outputs) [get_property $path_end slack]
            }
            set worst(inputs) ""
            foreach path_end [find_timing_paths -from [all_inputs] -path_group [list $group] -path_delay $side \
                    -group_path_count 1] {
                set worst(inputs) [get_property $path_end slack]
            }
            foreach {where suffix} {inside "" inputs /inputs outputs /outputs} {
                if { $worst($where) ne "" } {
                    puts $out "$side $key$suffix $worst($where)"
                }
            }
        }
    }
    close $out
}

proc read_slacks { file_name } {
    set slacks {}
    set in [open $file_name]
    while { [gets $in line] >= 0 } {
        if { [llength $line] != 3 || ![string is double -strict [lindex $line 2]] } {
            error "$file_name: unreadable line '$line'"
        }
        dict set slacks [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
    close $in
    return $slacks
}

if { $role eq "" } {
    file mkdir $check_dir
    foreach role {flow undriven view model} {
        file delete $check_dir/$view.$role
        set command [list [info nameofexecutable] -threads 2 -no_splash -exit -log $check_dir/$view.$role.log [info script]]
        if { [catch { exec env CHECK_ROLE=$role {*}$command 2>@1 } output] } {
            puts "FAIL  $mode $corner: the $role session ended in an error, see $check_dir/$view.$role.log"
            exit 1
        }
        set slacks($role) [read_slacks $check_dir/$view.$role]
    }

    # The views drop the input drivers, and an output budget keeps the mean clock arrival of its
    # reference register where the timer credits the clock path shared with each launch. The model
    # is judged on the clocked port paths only. Under set_max_delay it counts the clock tree that
    # an exception with -to leaves out, and recovery from a port has no group of its own there.
    set failures 0
    set compared 0
    foreach {reference role} {undriven view flow view view model} {
        foreach side {max min} {
            if { ![dict exists $slacks($reference) $side] } {
                puts "FAIL  $mode $corner $side: no slack from the $reference session"
                incr failures
                continue
            }
            dict for {key expected} [dict get $slacks($reference) $side] {
                set kind [expr { $side eq "max" ? "setup" : "hold" }]
                if { $role eq "model" } {
                    if { ![string match */* $key] } {
                        continue
                    }
                    if { [lindex [split $key /] 0] in {asynchronous path_delay} } {
                        set got "    none"
                        if { [dict exists $slacks($role) $side $key] } {
                            set got [format %8.3f [dict get $slacks($role) $side $key]]
                        }
                        puts [format "note  %-5s %-4s %-5s %-21s %-8s %8.3f  %-5s %s  not judged" \
                            $mode $corner $kind $key $reference $expected $role $got]
                        continue
                    }
                    set limit $model_limit
                } elseif { $reference eq "flow" } {
                    set limit $flow_limit
                } else {
                    set limit [expr { [string match */outputs $key] ? $output_limit : $written_limit }]
                }
                if { ![dict exists $slacks($role) $side $key] } {
                    puts [format "FAIL  %-5s %-4s %-5s %-21s %-8s %8.3f, no such paths in the %s session" \
                        $mode $corner $kind $key $reference $expected $role]
                    incr failures
                    continue
                }
                set got [dict get $slacks($role) $side $key]
                set ok [expr { abs($got - $expected) <= $limit }]
                puts [format "%s %-5s %-4s %-5s %-21s %-8s %8.3f  %-5s %8.3f  limit %.3f ns" \
                    [expr { $ok ? "ok   " : "FAIL " }] $mode $corner $kind $key $reference $expected $role $got $limit]
                incr failures [expr { !$ok }]
                incr compared
            }
        }
    }
    if { $compared == 0 } {
        puts "FAIL  $mode $corner: nothing compared"
        incr failures
    }
    if { $failures > 0 } {
        puts "hand-off timing $mode $corner: $failures failed"
        exit 1
    }
    puts "hand-off timing $mode $corner: passed"
    exit 0
}

set ::clock_tree_built 1
read_lef [lindex $lef_files 0]

if { $role eq "model" } {
    read_lef $handoff_dir/$design_top.lef
    read_liberty $handoff_dir/$view.lib
    read_verilog $check_dir/${view}_wrapper.v
    link_design ${design_top}_wrapper
    read_sdc $handoff_dir/$view.sdc
    set_propagated_clock [all_clocks]
    write_slacks $result_file
    exit 0
}

foreach lef [lrange $lef_files 1 end] {
    read_lef $lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}

if { $role eq "flow" || $role eq "undriven" } {
    read_db $layout.odb
    read_spef $handoff_dir/${design_top}_$corner.spef
    read_sdc [expr { $role eq "flow" ? $mode_sdc : "$handoff_dir/work/${mode}_undriven.sdc" }]
    set_propagated_clock [all_clocks]
    write_slacks $result_file
    exit 0
}

read_verilog $handoff_dir/$design_top.v
link_design $design_top
read_spef $handoff_dir/${design_top}_$corner.spef
read_sdc $handoff_dir/$view.sdc
set_propagated_clock [all_clocks]
write_slacks $result_file

# a wrapper with the block's ports, for the Liberty model
set in [open $handoff_dir/$design_top.v]
set header ""
while { [gets $in line] >= 0 } {
    if { [regexp {^\s*module\s+(\S+)} $line -> name] } {
        set inside [expr { $name eq $design_top }]
        continue
    }
    if { [info exists inside] && $inside } {
        if { [regexp {^\s*(input|output|inout)\s} $line] } {
            append header $line \n
        } elseif { [regexp {^\s*(wire|[a-z_0-9]+\s+\S+\s*\()} $line] } {
            break
        }
    }
}
close $in
set ports {}
foreach {match name} [regexp -all -inline {(\w+)\s*;} $header] {
    lappend ports $name
}
if { [llength $ports] == 0 } {
    error "no port declarations of $design_top in $handoff_dir/$design_top.v"
}
set out [open $check_dir/${view}_wrapper.v w]
puts $out "module ${design_top}_wrapper ([join $ports {, }]);"
puts -nonewline $out $header
puts $out "  $design_top u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $out "endmodule"
close $out
