source flow/settings.tcl
source flow/timing_report.tcl
set input_stage place
source flow/scenes.tcl
load_mode func

set block [ord::get_db_block]
set db [ord::get_db]

# The fences have placed the lanes. They come off here because the router keeps every cell
# that is no member out of a fence, so leaf buffers and repair buffers would land in the
# channels, up to 250 um from their registers.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement

# trees of the functional clocks; the shift mode comes in afterwards, so that the scan clock's
# way to the muxes gets no tree of its own and is balanced below
set stage_start [clock seconds]
set cts_options [list -sink_clustering_size $cts_cluster_size]
hook cts_options
clock_tree_synthesis {*}$cts_options
puts "clock_tree_synthesis: [expr { [clock seconds] - $stage_start }] s"
report_cts
estimate_parasitics -placement

# clock network, walked from each root mux through buffers, inverters and the gate
proc is_tree_cell { inst } {
    set master [$inst getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
        return 1
    }
    return [regexp {_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [$master getName]]
}

proc sinks_below { iterm } {
    set inst [$iterm getInst]
    if { ![is_tree_cell $inst] } {
        return [list $iterm]
    }
    set output [$inst findITerm GCLK]
    if { $output eq "NULL" } {
        set output [$inst getFirstOutput]
    }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
            lappend sinks {*}[sinks_below $load]
        }
    }
    return $sinks
}

proc is_behind_gate { iterm } {
    set net [$iterm getNet]
    while { 1 } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
            return 0
        }
        set inst [$driver getInst]
        if { [$inst findITerm GCLK] ne "NULL" } {
            return 1
        }
        if { ![is_tree_cell $inst] } {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

array set mux {}
foreach {domain port} {core core_clk sample smp_clk fabric fab_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if { [[$iterm getMTerm] getName] eq "A0" } {
            set mux($domain) [$iterm getInst]
        }
    }
    if { ![info exists mux($domain)] } {
        error "no clock mux behind $port"
    }
}

array set sinks {}
foreach domain {core sample fabric} {
    set sinks($domain) {}
    foreach load [[[$mux($domain) findITerm X] getNet] getITerms] {
        if { [$load isInputSignal] } {
            lappend sinks($domain) {*}[sinks_below $load]
        }
    }
}
set sinks(free) [lmap iterm $sinks(core) { expr { [is_behind_gate $iterm] ? [continue] : $iterm } }]
set sinks(gated) [lmap iterm $sinks(core) { expr { [is_behind_gate $iterm] ? $iterm : [continue] } }]
foreach group {gated free sample fabric} {
    puts "$group sinks: [llength $sinks($group)]"
}

# arrival of a clock's rising edge at a pin, midway between early and late; every sink of
# this design takes the rising edge, so an inverted one is an error
proc arrival { iterm scene clock } {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---" } {
        error "the rising edge of $clock does not reach [sta::get_full_name $pin] in $scene"
    }
    return [expr { ($early + $late) / 2.0 }]
}

proc mean_arrival { iterms scene clock } {
    set total 0.0
    foreach iterm $iterms {
        set total [expr { $total + [arrival $iterm $scene $clock] }]
    }
    return [expr { $total / [llength $iterms] }]
}

# delay cells ahead of load pins that share a net, the largest that does not overshoot
# first, until the sinks behind them reach the target
proc unbuffer { inst } {
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach load [$output getITerms] {
        if { [$load isInputSignal] } {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set delay_count 0
proc delay_branch { loads branch_sinks scene clock target } {
    global delay_cells balance_tolerance delay_count
    set before [mean_arrival $branch_sinks $scene $clock]
    set now $before
    set added 0
    while { $target - $now > $balance_tolerance } {
        set placed 0
        foreach cell $delay_cells {
            incr delay_count
            set inst [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }] \
                -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count]
            set inst [sta::sta_to_db_inst $inst]
            estimate_parasitics -placement
            set after [mean_arrival $branch_sinks $scene $clock]
            if { $after <= $target + $balance_tolerance } {
                set now $after
                set placed 1
                incr added
                break
            }
            unbuffer $inst
            estimate_parasitics -placement
        }
        if { !$placed } {
            break
        }
    }
    puts [format "%d delay cells: %.3f ns to %.3f ns, target %.3f ns" $added $before $now $target]
    return $now
}

proc net_groups { iterms } {
    set groups {}
    foreach iterm $iterms {
        dict lappend groups [$iterm getNet] $iterm
    }
    return $groups
}

# free branch of the core tree: each subtree with no gated sink gets the delay of the gate
# and the tree behind it
set balance_scene func_[lindex $timing_corners 0]
set gated_mean [mean_arrival $sinks(gated) $balance_scene core_clk]
set free_roots {}
set pending [list [[$mux(core) findITerm X] getNet]]
while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        if { ![$load isInputSignal] || [[$load getInst] findITerm GCLK] ne "NULL" } {
            continue
        }
        set below [sinks_below $load]
        if { [llength [lmap iterm $below { expr { [is_behind_gate $iterm] ? $iterm : [continue] } }]] == 0 } {
            lappend free_roots $load
        } else {
            lappend pending [[[$load getInst] getFirstOutput] getNet]
        }
    }
}
dict for {net loads} [net_groups $free_roots] {
    set below {}
    foreach load $loads {
        lappend below {*}[sinks_below $load]
    }
    puts -nonewline "free branch at [$net getName], [llength $below] sinks: "
    delay_branch $loads $below $balance_scene core_clk $gated_mean
}

# SRAM clock pins against the registers that take their read data; a pin moved up the tree
# drags its long wire onto a trunk net and slows every register below it, so late pins are
# only reported
proc read_registers { macro clock_pin } {
    set port [string index $clock_pin 0]
    set found {}
    foreach iterm [$macro getITerms] {
        if { ![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
            continue
        }
        set pending [list [$iterm getNet]]
        while { [llength $pending] > 0 } {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [$net getITerms] {
                if { ![$load isInputSignal] } {
                    continue
                }
                set inst [$load getInst]
                if { [$inst findITerm CLK] ne "NULL" } {
                    lappend found [$inst findITerm CLK]
                } elseif { [regexp {_buf_} [[$inst getMaster] getName]] } {
                    lappend pending [[$inst getFirstOutput] getNet]
                }
            }
        }
    }
    return $found
}

set late_srams 0
foreach {domain clock} {gated core_clk sample smp_clk} {
    foreach iterm $sinks($domain) {
        if { ![[$iterm getInst] isBlock] } {
            continue
        }
        set readers [read_registers [$iterm getInst] [[$iterm getMTerm] getName]]
        if { [llength $readers] == 0 } {
            continue
        }
        set earliest [tcl::mathfunc::min {*}[lmap reader $readers { arrival $reader $balance_scene $clock }]]
        set own [arrival $iterm $balance_scene $clock]
        if { $own > $earliest } {
            incr late_srams
        }
        puts [format "%s/%s at %.3f ns, its read registers from %.3f ns" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $own $earliest]
    }
}
puts "SRAM clock pins later than their read registers: $late_srams"

# scan branches: in shift mode scan_clk reaches every sink through the three muxes, so the
# branches into the sample and fabric muxes are delayed to the core tree
load_mode shift
set_mode shift
set_propagated_clock [all_clocks]

# Placement buffered the scan clock's ways to the muxes as data, with small cells on long
# wires. They are replaced by a buffer chain to each mux.
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set repeaters {}
set scan_loads {}
set pending [list $scan_net]
while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
            continue
        }
        set inst [$load getInst]
        if { [regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] } {
            lappend repeaters $inst
            lappend pending [[$inst getFirstOutput] getNet]
        } else {
            lappend scan_loads $load
        }
    }
}
foreach load $scan_loads {
    $load disconnect
    $load connect $scan_net
}
foreach inst $repeaters {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm $scan_clock_port] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set chain_count 0
foreach load $scan_loads {
    lassign [[$load getInst] getLocation] x y
    set load_x [expr { $x / double($dbu) }]
    set load_y [expr { $y / double($dbu) }]
    set length [expr { abs($load_x - $port_x) + abs($load_y - $port_y) }]
    set stages [expr { max(1, int(ceil($length / $scan_repeater_step))) }]
    set current $load
    for { set stage 0 } { $stage < $stages } { incr stage } {
        set share [expr { double($stage) / $stages }]
        incr chain_count
        set inst [insert_buffer -buffer_cell $scan_repeater_cell -load_pins [sta::db_to_sta_pin $current] \
            -location [list [expr { $load_x + $share * ($port_x - $load_x) }] [expr { $load_y + $share * ($port_y - $load_y) }]] \
            -buffer_name scan_clock_$chain_count -net_name scan_clock_net_$chain_count]
        set current [[sta::sta_to_db_inst $inst] findITerm A]
    }
    puts [format "scan clock to %s: %d buffers over %.0f um" [[$load getInst] getName] $stages $length]
}
puts "scan clock: [llength $repeaters] placement repeaters replaced by $chain_count buffers"
estimate_parasitics -placement
set shift_scene shift_[lindex $timing_corners 0]
array set shift_mean {}
foreach domain {core sample fabric} {
    set shift_mean($domain) [mean_arrival $sinks($domain) $shift_scene scan_clk]
}
foreach domain {sample fabric} {
    puts -nonewline "scan branch into [$mux($domain) getName]: "
    delay_branch [list [$mux($domain) findITerm A1]] $sinks($domain) $shift_scene scan_clk $shift_mean(core)
}
set_mode func

# clock figures at the balance corner
foreach {group scene clock} [list gated $balance_scene core_clk free $balance_scene core_clk \
        sample $balance_scene smp_clk fabric $balance_scene fab_clk \
        core $shift_scene scan_clk sample $shift_scene scan_clk fabric $shift_scene scan_clk] {
    set_mode [lindex [split $scene _] 0]
    set times [lmap iterm $sinks($group) { arrival $iterm $scene $clock }]
    puts [format "%-12s %-8s %-7s %6d sinks, arrival %.3f to %.3f ns" $scene $clock $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set_mode func

# timing repair against the built tree; port budgets now count from the mean arrival
set ::clock_tree_built 1
foreach {mode file} $mode_sdc {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

set stage_start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
puts "setup repair: [expr { [clock seconds] - $stage_start }] s"
set stage_start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "hold repair: [expr { [clock seconds] - $stage_start }] s"

set stage_start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement: [expr { [clock seconds] - $stage_start }] s"

estimate_parasitics -placement
stage_report cts

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
