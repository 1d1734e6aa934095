# The stage that sources this file defines refresh_parasitics, which brings the parasitics up
# to date after each delay cell is put in or taken out.

# walk down the tree through buffers, inverters and the gate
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

# root mux of each domain, and the sinks of each tree: the core tree split into the gated
# part and the free branch before the gate
proc clock_network {} {
    global block mux sinks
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
proc delay_branch { loads branch_sinks scene clock target { cells "" } } {
    global delay_cells balance_tolerance delay_count
    if { $cells eq "" } {
        set cells $delay_cells
    }
    set before [mean_arrival $branch_sinks $scene $clock]
    set now $before
    set added 0
    while { $target - $now > $balance_tolerance } {
        set placed 0
        foreach cell $cells {
            incr delay_count
            set inst [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }] \
                -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count]
            set inst [sta::sta_to_db_inst $inst]
            refresh_parasitics
            set after [mean_arrival $branch_sinks $scene $clock]
            if { $after <= $target + $balance_tolerance } {
                set now $after
                set placed 1
                incr added
                break
            }
            unbuffer $inst
            refresh_parasitics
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

# SRAM clock pins lead the registers that take their read data, since the read path of a core
# SRAM has little room. The tree builder reaches each macro over a branch of its own with links
# of up to 2 mm, so a pin moved up that branch gains either little or far too much. The read
# registers are delayed instead, by a buffer ahead of each group of them on one leaf net.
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

# The clock pin of a one-cycle SRAM moves from its leaf net to the nearest earlier net of the
# same polarity, one buffer or two inverters up the tree and three cells where an inverter
# stands behind a buffer. This gives its read that delay from the setup slack of its inputs.
# The read registers stay where the tree put them, so the latest sink does not move. Where no
# such net lies within three cells, the pin stays and lead_sram_pins delays its read registers.
proc advance_sram_pin { iterm scene clock } {
    global sram_clock_advance
    set inst [$iterm getInst]
    if { [lsearch -exact $sram_clock_advance [[$inst getMaster] getName]] < 0 } {
        return
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set before [arrival $iterm $scene $clock]
    set passed {}
    set inverted 0
    set feed [$iterm getNet]
    while { [llength $passed] == 0 || $inverted } {
        set driver [$feed getFirstOutput]
        if { [llength $passed] == 3 || $driver eq "NULL"
                || ![regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind] } {
            puts "$name stays: no earlier tree net of its polarity within three cells"
            return
        }
        lappend passed [$driver getInst]
        set inverted [expr { $inverted ^ ($kind eq "inv") }]
        set feed [[[$driver getInst] findITerm A] getNet]
        if { $feed eq "NULL" } {
            error "the tree cell [[$driver getInst] getName] above $name has no input net"
        }
    }
    $iterm disconnect
    $iterm connect $feed

    # tree cells left without a load go, with their nets
    foreach cell $passed {
        set output [[$cell getFirstOutput] getNet]
        if { [llength [lmap pin [$output getITerms] { expr { [$pin isOutputSignal] ? [continue] : $pin } }]] > 0 } {
            break
        }
        puts "[$cell getName] drove only $name and is removed"
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    refresh_parasitics
    puts [format "%s moved to %s: %.3f ns to %.3f ns" $name [$feed getName] $before [arrival $iterm $scene $clock]]
}

proc lead_sram_pins { scene } {
    global sinks sram_clock_lead read_delay_cells balance_tolerance
    set late_srams 0
    foreach {domain clock} {gated core_clk sample smp_clk} {
        set lead [dict get $sram_clock_lead $clock]
        foreach iterm $sinks($domain) {
            if { ![[$iterm getInst] isBlock] } {
                continue
            }
            advance_sram_pin $iterm $scene $clock
            set readers [read_registers [$iterm getInst] [[$iterm getMTerm] getName]]
            if { [llength $readers] == 0 } {
                continue
            }
            set own [arrival $iterm $scene $clock]
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict for {net loads} [net_groups $readers] {
                if { [tcl::mathfunc::min {*}[lmap reader $loads { arrival $reader $scene $clock }]] < $own + $lead } {
                    puts -nonewline "read registers of $name on [$net getName]: "
                    delay_branch $loads $loads $scene $clock [expr { $own + $lead + $balance_tolerance }] $read_delay_cells
                }
            }
            set earliest [tcl::mathfunc::min {*}[lmap reader $readers { arrival $reader $scene $clock }]]
            if { $own > $earliest } {
                incr late_srams
            }
            puts [format "%s at %.3f ns, its read registers from %.3f ns" $name $own $earliest]
        }
    }
    puts "SRAM clock pins later than their read registers: $late_srams"
}

# In shift mode scan_clk reaches every sink through the three muxes, so the branches into the
# sample and fabric muxes are delayed to the middle of the core tree's range.
proc balance_scan_branches { scene } {
    global mux sinks
    set times [lmap iterm $sinks(core) { arrival $iterm $scene scan_clk }]
    set target [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
    foreach domain {sample fabric} {
        puts -nonewline "scan branch into [$mux($domain) getName]: "
        delay_branch [list [$mux($domain) findITerm A1]] $sinks($domain) $scene scan_clk $target
    }
}

# arrival range of each group of sinks
proc report_clock_groups { scenes } {
    global sinks
    foreach scene $scenes {
        set mode [lindex [split $scene _] 0]
        set_mode $mode
        set groups [expr { $mode eq "func" ? {gated core_clk free core_clk sample smp_clk fabric fab_clk}
            : {core scan_clk sample scan_clk fabric scan_clk} }]
        foreach {group clock} $groups {
            set times [lmap iterm $sinks($group) { arrival $iterm $scene $clock }]
            puts [format "%-12s %-8s %-7s %6d sinks, arrival %.3f to %.3f ns" $scene $clock $group [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    set_mode func
}

# centre of the cells of a list of pins, in database units
proc pin_centre { iterms } {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
    }
    return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# Pins grouped into regions by their cells' places: each pin joins the nearest centre, starting
# from a grid of columns by rows over the core, and each centre moves to its pins until the
# grouping holds. Returns {centre_x centre_y pins} for each region that keeps a pin.
proc pin_regions { iterms columns rows } {
    set core [[ord::get_db_block] getCoreArea]
    set centres {}
    for { set row 0 } { $row < $rows } { incr row } {
        for { set column 0 } { $column < $columns } { incr column } {
            lappend centres [list [expr { [$core xMin] + ($column + 0.5) * [$core dx] / $columns }] \
                [expr { [$core yMin] + ($row + 0.5) * [$core dy] / $rows }]]
        }
    }
    set points [lmap iterm $iterms { concat [[$iterm getInst] getLocation] [list $iterm] }]
    for { set round 0 } { $round < 20 } { incr round } {
        set groups [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point x y
            set nearest 0
            set shortest Inf
            set index 0
            foreach centre $centres {
                set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
                if { $distance < $shortest } {
                    set shortest $distance
                    set nearest $index
                }
                incr index
            }
            lset groups $nearest [linsert [lindex $groups $nearest] end $point]
        }
        set moved {}
        foreach group $groups centre $centres {
            if { [llength $group] == 0 } {
                lappend moved $centre
                continue
            }
            lappend moved [pin_centre [lmap point $group { lindex $point 2 }]]
        }
        if { $moved eq $centres } {
            break
        }
        set centres $moved
    }
    set regions {}
    foreach group $groups centre $centres {
        if { [llength $group] > 0 } {
            lappend regions [list {*}$centre [lmap point $group { lindex $point 2 }]]
        }
    }
    return $regions
}
