# Every clock gate of the design, found by tracing the clock network down from the root muxes.
# The flow knows three kinds: the core root gate right behind the core mux, whose test enable is
# test_mode; a lane gate behind the root gate, one per lane at the root of the lane's subtree; and
# a bank gate behind the root gate or a root mux, placed by the placer beside its registers. Both
# later kinds take scan_en as test enable. Any other gate, such as one on the core clock's free
# branch or one behind another gate, is neither placed nor balanced by the flow, so it stops the
# stage that finds it.

source flow/scan_trace.tcl

proc gate_master { inst } {
    return [expr { [[$inst getMaster] findMTerm GCLK] ne "NULL" }]
}

proc gate_buffer { inst } {
    return [regexp {_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
}

proc port_net_name { block port } {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        error "no port $port"
    }
    return [[$bterm getNet] getName]
}

# the net that a pin takes, through the buffers that placement may put on a port's net
proc source_net { iterm } {
    set net [$iterm getNet]
    while { $net ne "NULL" && [$net getBTermCount] == 0 } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" || ![gate_buffer [$driver getInst]] } {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# gate name -> {kind parent lane}; parent is the gate or mux whose clock the gate takes
proc clock_gates { block } {
    global lane_pattern
    set test_mode [port_net_name $block test_mode]
    set scan_en [port_net_name $block scan_en]

    # the root muxes by their functional clock pin
    set roots {}
    foreach {domain port} {core core_clk sample smp_clk fabric fab_clk} {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if { [[$iterm getMTerm] getName] eq "A0" } {
                dict set roots [$iterm getInst] $domain
            }
        }
    }

    # walk down from each mux; a gate passes its parent on to what it clocks
    set found {}
    set pending {}
    dict for {mux domain} $roots {
        lappend pending [list [[$mux findITerm X] getNet] $mux $domain]
    }
    while { [llength $pending] > 0 } {
        lassign [lindex $pending 0] net parent domain
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if { ![$load isInputSignal] } {
                continue
            }
            set inst [$load getInst]
            if { [gate_master $inst] && [[$load getMTerm] getName] eq "CLK" } {
                dict set found $inst [list $parent $domain]
                lappend pending [list [[$inst findITerm GCLK] getNet] $inst $domain]
            } elseif { [gate_buffer $inst] } {
                lappend pending [list [[$inst getFirstOutput] getNet] $parent $domain]
            }
        }
    }

    # a gate that no mux reaches is as unplanned as one in the wrong place
    foreach inst [$block getInsts] {
        if { [gate_master $inst] && ![dict exists $found $inst] } {
            error "clock gate [$inst getName] is reached from no clock root, and the flow neither places nor balances it"
        }
    }

    set result {}
    set root_gate ""
    dict for {inst entry} $found {
        lassign $entry parent domain
        set name [string map {\\ {}} [$inst getName]]
        set test [source_net [$inst findITerm SCE]]
        set test [expr { $test eq "NULL" ? "" : [$test getName] }]
        if { [dict exists $roots $parent] && $domain eq "core" && $test eq $test_mode } {
            if { $root_gate ne "" } {
                error "two core root gates, [$root_gate getName] and [$inst getName]"
            }
            set root_gate $inst
            dict set result $inst [list root [$parent getName] ""]
        }
    }
    if { $root_gate eq "" } {
        error "no core root gate behind the core clock mux with its test enable on test_mode"
    }
    dict for {inst entry} $found {
        lassign $entry parent domain
        if { $inst eq $root_gate } {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set test [source_net [$inst findITerm SCE]]
        set test [expr { $test eq "NULL" ? "" : [$test getName] }]
        if { $test ne $scan_en } {
            error "clock gate $name takes '$test' as test enable, not scan_en"
        }
        if { $parent eq $root_gate } {
            if { [regexp $lane_pattern $name -> lane] } {
                dict set result $inst [list lane [$parent getName] $lane]
            } else {
                dict set result $inst [list bank [$parent getName] ""]
            }
        } elseif { [dict exists $roots $parent] && $domain ne "core" } {
            dict set result $inst [list bank [$parent getName] ""]
        } else {
            error "clock gate $name is clocked from [$parent getName], where the flow neither places nor balances a gate"
        }
    }
    return $result
}

# registers and macros behind a gate, through buffers and inverters but no further gate
proc gate_sinks { inst } {
    set sinks {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if { ![$load isInputSignal] } {
                continue
            }
            set cell [$load getInst]
            if { [gate_buffer $cell] } {
                lappend pending [[$cell getFirstOutput] getNet]
            } elseif { ![gate_master $cell] } {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

proc gate_summary { gates } {
    set counts {}
    dict for {inst entry} $gates {
        dict incr counts [lindex $entry 0]
    }
    return [join [lmap kind {root lane bank} { format "%s %d" $kind [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }] }] ", "]
}

# the gates between a clock net and its root, nearest first
proc gates_above { net } {
    set gates {}
    while { $net ne "NULL" && [$net getBTermCount] == 0 } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
            break
        }
        set inst [$driver getInst]
        if { [gate_master $inst] } {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif { [gate_buffer $inst] } {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

# domain of each clock pin, by the root mux that it traces back to
proc register_domains_of { iterms } {
    set result {}
    foreach iterm $iterms {
        lassign [clock_root [$iterm getNet]] port inverted
        set domain ""
        foreach {name root} $::clock_roots {
            if { $port eq $root } {
                set domain $name
            }
        }
        if { $domain eq "" } {
            error "[[$iterm getInst] getName] is clocked from '$port', which is no functional clock root"
        }
        lappend result $domain
    }
    return $result
}
