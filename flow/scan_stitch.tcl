source flow/scan_trace.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set domains [register_domains $block $scan_masters $clock_roots]
set first_stage [first_stages $domains $synchronizer_pattern]
array set members {}
dict for {inst entry} $domains {
    lappend members([lindex $entry 0]) $inst
}

proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# order: equal slices of the domain from west to east, each walked in
# bands from south to north with the direction turning in every band
set band [expr { round(20.0 * $dbu) }]
proc serpentine { insts band } {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr { $y / $band }]
        lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
set next_chain 0
foreach {domain_name count} [list core $scan_chains_core sample $scan_chains_sample fabric $scan_chains_fabric] {
    if { ![info exists members($domain_name)] } {
        error "no register in the $domain_name domain"
    }
    set by_x {}
    foreach inst $members($domain_name) {
        lappend by_x [list [lindex [center $inst] 0] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
    set total [llength $sorted]
    for { set slice 0 } { $slice < $count } { incr slice } {
        set first [expr { $slice * $total / $count }]
        set last [expr { ($slice + 1) * $total / $count - 1 }]
        set chain [serpentine [lrange $sorted $first $last] $band]

        # falling-edge registers lead, so the chain changes edge once
        set falling [lmap inst $chain { expr { [lindex [dict get $domains $inst] 1] ? $inst : [continue] } }]
        set rising [lmap inst $chain { expr { [lindex [dict get $domains $inst] 1] ? [continue] : $inst } }]
        set chain [concat $falling $rising]

        # the last register is no synchronizer's first stage, and drives no port of its own
        for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
            set last [lindex $chain $index]
            set output [[$last findITerm Q] getNet]
            if { ![dict exists $first_stage $last] && ($output eq "NULL" || [$output getBTermCount] == 0) } {
                break
            }
        }
        if { $index < 0 } {
            error "chain $next_chain has no register that may end it"
        }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

        lappend chains [list $next_chain $domain_name $chain]
        incr next_chain
    }
}

# wiring
proc port_net { block name } {
    set port [$block findBTerm $name]
    if { $port eq "NULL" } {
        error "no port $name"
    }
    return [$port getNet]
}

# cells that fed a scan output before stitching and now drive nothing
proc remove_unloaded { net } {
    set removed 0
    set pending [list $net]
    while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] > 1 } {
            continue
        }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
                lappend pending [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

set dead 0
foreach entry $chains {
    lassign $entry index domain_name chain
    set previous [port_net $block "$scan_in_port\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if { [$scan_data getNet] ne "NULL" } {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if { $previous eq "NULL" } {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $output connect $previous
        }
    }

    # the port moves onto the last register's output, and what drove it before goes
    set port [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$port getNet]
    $port connect $previous
    incr dead [remove_unloaded $old_net]
}

set chain_file [open $out_dir/scan_chains.txt w]
foreach entry $chains {
    lassign $entry index domain_name chain
    puts [format "scan chain %2d  %-7s %6d registers" $index $domain_name [llength $chain]]
    puts $chain_file "chain $index $domain_name [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [plain_name $inst]"
    }
}
close $chain_file
puts "scan stitching removed $dead cells that drove nothing"
