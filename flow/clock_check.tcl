# Without CLOCK_SCENE the script runs itself once for each mode and corner, since every
# session times one of each, and judges the results.
source flow/settings.tcl
source flow/clock_gates.tcl

set def_file [setting DEF $out_dir/final.def]
set spef_files [dict create \
    slow [setting SPEF_SLOW $out_dir/final_slow.spef] \
    typ [setting SPEF_TYP $out_dir/final.spef] \
    fast [setting SPEF_FAST $out_dir/final_fast.spef]]
# wires are estimated only on request, for layouts that have no extraction
set parasitics [setting PARASITICS spef]
if { $parasitics ni {spef estimate} } {
    error "PARASITICS must be spef or estimate, not $parasitics"
}
set mode_sdc [list func [setting SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]]
set corners [setting CLOCK_CORNERS {slow typ fast}]
set scene [setting CLOCK_SCENE ""]

if { $scene eq "" } {
    set failures 0
    foreach mode [dict keys $mode_sdc] {
        foreach corner $corners {
            if { $parasitics eq "spef" && ![file isfile [dict get $spef_files $corner]] } {
                puts "FAIL  $mode $corner: no SPEF [dict get $spef_files $corner]"
                incr failures
                continue
            }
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

if { $parasitics eq "estimate" } {
    source flow/parasitics.tcl
    set_wire_values 1.0
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
} else {
    set spef_file [dict get $spef_files $corner]
    if { ![file isfile $spef_file] } {
        error "no SPEF $spef_file"
    }
    # the corner's scaling stands in the header, so the log shows which extraction was read
    set spef [open $spef_file]
    set unit ""
    for { set count 0 } { $unit eq "" && $count < 50 && [gets $spef line] >= 0 } { incr count } {
        regexp {^\*C_UNIT\s+(.*\S)} $line -> unit
    }
    close $spef
    if { $unit eq "" } {
        error "no *C_UNIT in the header of $spef_file"
    }
    read_spef $spef_file
    set wires "$spef_file, capacitance in $unit"
}
puts "note $mode $corner: $def_file, $wires"

# arrival at each sink, midway between early and late, so that derates do not count as skew
array set arrivals {}
array set sink_slews {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if { $early eq "" || $late eq "" } {
            continue
        }
        lappend arrivals([get_name $clock]) [list [expr { ($early + $late) / 2.0 }] [get_full_name $pin]]
        lappend sink_slews([get_name $clock]) [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}

# slew limit on clock paths, where the constraints give one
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

# a sink against the registers that it joins, one a line in CLOCK_NEIGHBOURS: the sink's clock pin
# and the instance prefixes of the registers (a spare flip-flop of a metal-only change, or a
# register that a release added, against the bank that it belongs to)
set neighbours_file [setting CLOCK_NEIGHBOURS ""]
if { $neighbours_file ne "" } {
    set listing [open $neighbours_file]
    foreach line [split [read $listing] \n] {
        if { [string match "#*" [string trim $line]] || [llength $line] == 0 } {
            continue
        }
        if { [llength $line] < 2 } {
            puts "FAIL  $mode $corner: no register prefix beside '$line' in $neighbours_file"
            continue
        }
        set sink [lindex $line 0]
        set prefixes [lrange $line 1 end]
        set found 0
        foreach clock [array names arrivals] {
            set own ""
            set others {}
            foreach entry $arrivals($clock) {
                lassign $entry arrival pin
                if { $pin eq $sink } {
                    set own $arrival
                    continue
                }
                foreach prefix $prefixes {
                    if { [string first $prefix $pin] == 0 } {
                        lappend others $arrival
                        break
                    }
                }
            }
            if { $own eq "" } {
                continue
            }
            set found 1
            if { [llength $others] == 0 } {
                puts "FAIL  $mode $corner $clock: no register [join $prefixes *,]* beside $sink"
                continue
            }
            set low [tcl::mathfunc::min {*}$others]
            set high [tcl::mathfunc::max {*}$others]
            puts [format "note  %-5s %-4s %-8s %s arrives at %.3f ns; %d registers %s* at %.3f to %.3f, skew %+.3f to %+.3f ns" \
                $mode $corner $clock $sink $own [llength $others] [join $prefixes *,] $low $high \
                [expr { $own - $high }] [expr { $own - $low }]]
        }
        if { !$found } {
            puts "FAIL  $mode $corner: $sink has no clock arrival"
        }
    }
    close $listing
}

# every sink behind a clock gate must carry a clock arrival, so that the skew and insertion
# figures above count the gated sinks with the free ones
set gate_count 0
set gated_count 0
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
    if { ![gate_master $inst] } {
        continue
    }
    incr gate_count
    foreach iterm [gate_sinks $inst] {
        incr gated_count
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if { [llength $pin] != 1 || [get_property $pin arrival_max_rise] eq "" || [llength [get_property $pin clocks]] == 0 } {
            lappend untimed $name
        }
    }
}
puts [format "%s %-5s %-4s %d sinks behind %d clock gates, %d without a clock arrival%s" \
    [expr { [llength $untimed] == 0 ? "ok  " : "FAIL" }] $mode $corner $gated_count $gate_count [llength $untimed] \
    [expr { [llength $untimed] ? " ([lindex $untimed 0])" : "" }]]

proc slew_verdict { slew } {
    global slew_limit
    if { $slew_limit eq "" } {
        return [list note "no limit"]
    }
    return [list [expr { $slew <= $slew_limit ? "ok  " : "FAIL" }] [format "limit %.3f" $slew_limit]]
}

# The way from the port to a sink, by the muxes and gates on it: the arrival at each, midway
# between early and late on the edge that reaches it, and the cells from one to the next.
proc latest_way { sink } {
    set pin [get_pins $sink]
    set edge rise
    set stops {}
    set cells 0
    while { 1 } {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if { [llength $driver] == 0 } {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if { [string match *_inv_* $master] } {
            set edge [expr { $edge eq "rise" ? "fall" : "rise" }]
        }
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if { [llength [get_property $candidate clocks]] > 0 && [get_property $candidate arrival_max_$edge] ne "" } {
                set input $candidate
            }
        }
        if { $input eq "" } {
            error "no clocked input on [get_full_name $cell] on the way to $sink"
        }
        incr cells
        if { [get_property $driver lib_pin_name] eq "GCLK" || [string match *_mux2_* $master] } {
            set arrival [expr { ([get_property $input arrival_min_$edge] + [get_property $input arrival_max_$edge]) / 2.0 }]
            set stops [linsert $stops 0 [list [get_full_name $cell] $arrival $cells]]
            set cells 0
        }
        set pin $input
    }
    set arrival [expr { ([get_property [get_pins $sink] arrival_min_rise] + [get_property [get_pins $sink] arrival_max_rise]) / 2.0 }]
    set text [expr { $cells > 0 ? [list "port, $cells cells"] : {} }]
    set count 0
    foreach stop $stops {
        lassign $stop name at next
        lappend text [format "%s%s %.3f" [expr { $count > 0 ? "$count cells to " : "" }] $name $at]
        set count $next
    }
    lappend text [format "%d cells to the sink %.3f" $count $arrival]
    return [join $text ", "]
}

set timing_scene [sta::cmd_scene]
array set is_sink {}
foreach pin [all_registers -clock_pins] {
    set is_sink([get_full_name $pin]) 1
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
    puts [format "note %-5s %-4s %-8s way to the latest sink: %s" $mode $corner $clock [latest_way $last_pin]]

    lassign [lindex [lsort -real -index 0 $sink_slews($clock)] end] worst worst_pin
    lassign [slew_verdict $worst] verdict limit_text
    puts [format "%-4s %s  slew %.3f ns, %s (%s)" $verdict $prefix $worst $limit_text $worst_pin]

    # slew along the tree, from the net that keeps the port's name
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set pending [get_nets -quiet $source]
    if { [llength $pending] == 0 } {
        puts "FAIL $mode $corner $clock: no net $source to trace the tree from"
        continue
    }
    set worst 0.0
    set worst_pin ""
    set unannotated {}
    array unset seen
    while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if { [info exists seen([get_full_name $net])] } {
            continue
        }
        set seen([get_full_name $net]) 1
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [get_full_name $pin]
            set direction [get_property $pin direction]
            set is_port [expr { [string first / $name] < 0 }]
            if { $parasitics eq "spef" && ($direction eq "output" || ($is_port && $direction eq "input"))
                && ![sta::parasitics_annotated $pin $timing_scene] } {
                lappend unannotated [get_full_name $net]
            }
            # the port itself has no slew of the tree
            if { $is_port } {
                continue
            }
            set slew [get_property $pin slew_max]
            if { $slew ne "" && $slew > $worst } {
                set worst $slew
                set worst_pin $name
            }
            if { $direction ne "input" || [info exists is_sink($name)] } {
                continue
            }
            # a cell that takes the clock as data, such as a synchronizer, ends the tree
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if { [llength [get_property $output clocks]] > 0 } {
                    lappend pending {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    lassign [slew_verdict $worst] verdict limit_text
    puts [format "%-4s %-5s %-4s %-8s slew %.3f ns along %d nets, %s (%s)" \
        $verdict $mode $corner $clock $worst [array size seen] $limit_text $worst_pin]

    # a SPEF of another layout leaves tree nets without parasitics, and their delays would be
    # taken as zero wire
    if { [llength $unannotated] > 0 } {
        puts [format "FAIL %-5s %-4s %-8s %d tree nets not in the SPEF (%s)" \
            $mode $corner $clock [llength $unannotated] [lindex $unannotated 0]]
    }
}
