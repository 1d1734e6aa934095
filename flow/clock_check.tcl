# Without CLOCK_SCENE the script runs itself once for each mode and corner, since every
# session times one of each, and judges the results.
source flow/settings.tcl

set def_file [setting DEF $out_dir/final.def]
set spef_file [setting SPEF $out_dir/final.spef]
set mode_sdc [list func [setting SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]]
set corners [setting CLOCK_CORNERS {slow typ fast}]
set scene [setting CLOCK_SCENE ""]

if { $scene eq "" } {
    set failures 0
    set lines {}
    foreach mode [dict keys $mode_sdc] {
        foreach corner $corners {
            set command [list [info nameofexecutable] -threads 2 -no_splash -exit [info script]]
            if { [catch { exec env CLOCK_SCENE=${mode}_$corner {*}$command 2>@1 } output] } {
                puts $output
                puts "FAIL  $mode $corner: the timing session ended in an error"
                incr failures
                continue
            }
            foreach line [split $output \n] {
                if { [regexp {^(ok|FAIL|note) } $line] } {
                    puts $line
                }
                if { [string match "FAIL *" $line] } {
                    incr failures
                }
            }
        }
    }
    puts ""
    if { $failures > 0 } {
        puts "clock check: $failures failed"
        exit 1
    }
    puts "clock check: passed"
    exit 0
}

lassign [split $scene _] mode corner
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_def $def_file
set sdc_name [dict get $mode_sdc $mode]
read_sdc $sdc_name
set_propagated_clock [all_clocks]
if { [file exists $spef_file] } {
    read_spef $spef_file
    set wires "extracted wires"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
puts "note $mode $corner: $def_file, $wires"

# arrival at each sink, midway between early and late, so that derates do not count as skew
array set arrivals {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if { $early eq "" || $late eq "" } {
            continue
        }
        lappend arrivals([get_name $clock]) [list [expr { ($early + $late) / 2.0 }] [get_full_name $pin]]
    }
}

foreach clock [lsort [array names arrivals]] {
    set sorted [lsort -real -index 0 $arrivals($clock)]
    lassign [lindex $sorted 0] first first_pin
    lassign [lindex $sorted end] last last_pin
    set limit [expr { [dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] \
        : [dict get $insertion_limits *] }]
    set skew [expr { $last - $first }]
    set prefix [format "%-5s %-4s %-8s %5d sinks" $mode $corner $clock [llength $sorted]]
    puts [format "%s %s  insertion %.3f ns, limit %.1f (%s)" \
        [expr { $last <= $limit ? "ok  " : "FAIL" }] $prefix $last $limit $last_pin]
    puts [format "%s %s  skew %.3f ns, limit %.1f (%s at %.3f)" \
        [expr { $skew <= $skew_limit ? "ok  " : "FAIL" }] $prefix $skew $skew_limit $first_pin $first]
}

# slew along the trees, where the constraints bound it on clock paths
set slew_limit ""
set sdc [open $sdc_name]
foreach line [split [read $sdc] \n] {
    if { [regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path\s} $line] } {
        foreach word [regexp -all -inline {\S+} $line] {
            if { [string is double -strict $word] } {
                set slew_limit $word
                break
            }
        }
    }
}
close $sdc
if { $slew_limit ne "" } {
    array set is_sink {}
    foreach pin [all_registers -clock_pins] {
        set is_sink([get_full_name $pin]) 1
    }
    foreach clock [lsort [array names arrivals]] {
        # the net that carries a port keeps the port's name
        set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set pending [get_nets -quiet $source]
        if { [llength $pending] == 0 } {
            puts "FAIL $mode $corner $clock: no net $source to trace the tree from"
            continue
        }
        set worst 0.0
        set worst_pin ""
        array unset seen
        while { [llength $pending] > 0 } {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if { [info exists seen([get_full_name $net])] } {
                continue
            }
            set seen([get_full_name $net]) 1
            foreach pin [get_pins -quiet -of_objects $net] {
                # instance pins only; the port itself has no slew of the tree
                if { [string first / [get_full_name $pin]] < 0 } {
                    continue
                }
                set slew [get_property $pin slew_max]
                if { $slew ne "" && $slew > $worst } {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if { [get_property $pin direction] ne "input" || [info exists is_sink([get_full_name $pin])] } {
                    continue
                }
                foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend pending {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        puts [format "%s %-5s %-4s %-8s slew %.3f ns, limit %.3f (%s)" \
            [expr { $worst <= $slew_limit ? "ok  " : "FAIL" }] $mode $corner $clock $worst $slew_limit $worst_pin]
    }
}
