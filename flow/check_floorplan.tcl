source flow/settings.tcl
source flow/scan_trace.tcl

# layout and parts to check
set def_file [setting DEF $out_dir/place.def]
set checks [setting CHECKS {outline utilization macros pins lanes scan layers}]

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result { ok text } {
    global failures
    if { $ok } {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um { value } {
    global dbu
    return [expr { $value / double($dbu) }]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline
if { "outline" in $checks } {
    result [expr { abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01 }] \
        [format "die %.2f x %.2f um, planned %.2f x %.2f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
    set margins [list [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]] \
        [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]
    set worst 0.0
    foreach margin $margins {
        set worst [expr { max($worst, abs($margin - $core_margin)) }]
    }
    result [expr { $worst < 4.0 }] [format "core margins %s um, planned %.1f" \
        [join [lmap margin $margins { format %.2f $margin }] " "] $core_margin]
}

# utilization: cells and macros over the core
if { "utilization" in $checks } {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
    set utilization [expr { 100.0 * $used / ([um [$core dx]] * [um [$core dy]]) }]
    lassign $utilization_band low high
    result [expr { $utilization >= $low && $utilization <= $high }] \
        [format "utilization %.1f%%, band %.0f%% to %.0f%%" $utilization $low $high]
}

# macros: one for each role, R0 or MX with the pin edge as planned, halo kept clear
if { "macros" in $checks } {
    array set macro {}
    foreach inst [$block getInsts] {
        if { ![$inst isBlock] } {
            continue
        }
        if { [regexp {(cap_mem[0-3]|uw_mem|hyp_mem|peak_mem[01]|hist_mem[0-2])} [$inst getName] -> role] \
                && ![info exists macro($role)] } {
            set macro($role) $inst
        } else {
            result 0 "macro [$inst getName] has no place in the floorplan"
        }
    }
    foreach role [concat $capture_order $north_row_order $history_order] {
        if { ![info exists macro($role)] } {
            result 0 "macro $role missing"
            continue
        }
        set inst $macro($role)
        set orientation [$inst getOrient]
        set planned [expr { $role in {cap_mem0 cap_mem1} ? "MX" : "R0" }]
        result [expr { $orientation eq $planned && $orientation in $macro_orientations }] \
            "macro $role orientation $orientation, planned $planned"

        set box [$inst getBBox]
        set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
            && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
        result $inside "macro $role inside the core"

        set edge_ok 1
        set reach [expr { round(4 * $dbu) }]
        switch -glob $role {
            cap_mem0 { set edge_ok [expr { [$box xMin] - [$core xMin] < $reach && [$box yMin] - [$core yMin] < $reach }] }
            cap_mem1 { set edge_ok [expr { [$box yMin] - [$core yMin] < $reach }] }
            cap_mem2 { set edge_ok [expr { [$box xMin] - [$core xMin] < $reach }] }
            hist_mem* { set edge_ok [expr { [$core xMax] - [$box xMax] < $reach }] }
            cap_mem3 { set edge_ok 1 }
            default { set edge_ok [expr { [$core yMax] - [$box yMax] < $reach }] }
        }
        result $edge_ok "macro $role on its planned edge"

        set halo [$inst getHalo]
        if { $halo eq "NULL" } {
            result 0 "macro $role has no halo"
            continue
        }
        set least [expr { min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) }]
        result [expr { $least >= round($macro_halo * $dbu) }] \
            [format "macro %s halo %.1f um, planned %.1f" $role [um $least] $macro_halo]
    }

    # no macro overlaps another, and no cell lies in a halo
    set boxes {}
    foreach role [array names macro] {
        set box [$macro($role) getBBox]
        set halo [expr { round($macro_halo * $dbu) }]
        lappend boxes [list $role [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
            [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
    set overlaps 0
    foreach first $boxes {
        foreach second $boxes {
            lassign $first name1 ax0 ay0 ax1 ay1
            lassign $second name2 bx0 by0 bx1 by1
            if { $name1 < $name2 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
                incr overlaps
                result 0 "macros $name1 and $name2 overlap"
            }
        }
    }
    result [expr { $overlaps == 0 }] "macros overlap nothing"
    set intruders 0
    foreach inst [$block getInsts] {
        if { [$inst isBlock] || ![$inst isPlaced] } {
            continue
        }
        set box [$inst getBBox]
        foreach entry $boxes {
            lassign $entry role - - - - hx0 hy0 hx1 hy1
            if { [$box xMin] < $hx1 && $hx0 < [$box xMax] && [$box yMin] < $hy1 && $hy0 < [$box yMax] } {
                if { $intruders < 5 } {
                    puts "      [$inst getName] lies in the halo of $role"
                }
                incr intruders
                break
            }
        }
    }
    result [expr { $intruders == 0 }] "no cell in a macro halo ($intruders found)"
}

# pins: each port on its planned edge and layer, in the planned order
if { "pins" in $checks } {
    array set seen {}
    foreach {edge layer groups} [list south $pin_layer_south $pin_groups_south west $pin_layer_west $pin_groups_west] {
        set last -1
        set order_ok 1
        set edge_ok 1
        set layer_ok 1
        foreach {group start pitch ports} $groups {
            foreach base $ports {
                set bits {}
                foreach bterm [$block getBTerms] {
                    set name [$bterm getName]
                    if { $name eq $base } {
                        lappend bits [list -1 $bterm]
                    } elseif { [string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index] } {
                        lappend bits [list $index $bterm]
                    }
                }
                if { [llength $bits] == 0 } {
                    result 0 "port $base missing"
                    continue
                }
                foreach bit [lsort -integer -index 0 $bits] {
                    set bterm [lindex $bit 1]
                    set seen([$bterm getName]) 1
                    set pin [lindex [$bterm getBPins] 0]
                    if { $pin eq "" || [$pin getPlacementStatus] eq "NONE" } {
                        result 0 "port [$bterm getName] has no placed pin"
                        continue
                    }
                    set shape [lindex [$pin getBoxes] 0]
                    set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
                    set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
                    if { $edge eq "south" } {
                        set on_edge [expr { [$shape yMin] == [$die yMin] }]
                        set position $x
                    } else {
                        set on_edge [expr { [$shape xMin] == [$die xMin] }]
                        set position $y
                    }
                    if { !$on_edge } {
                        set edge_ok 0
                        puts "      [$bterm getName] is not on the $edge edge"
                    }
                    if { [[$shape getTechLayer] getName] ne $layer } {
                        set layer_ok 0
                        puts "      [$bterm getName] is on [[$shape getTechLayer] getName], planned $layer"
                    }
                    if { $position <= $last } {
                        set order_ok 0
                        puts "      [$bterm getName] is out of order on the $edge edge"
                    }
                    set last $position
                }
            }
        }
        result $edge_ok "pins on the $edge edge"
        result $layer_ok "pins on $layer on the $edge edge"
        result $order_ok "pin order on the $edge edge"
    }
    set strays {}
    foreach bterm [$block getBTerms] {
        if { [$bterm getSigType] eq "SIGNAL" && ![info exists seen([$bterm getName])] } {
            lappend strays [$bterm getName]
        }
    }
    result [expr { [llength $strays] == 0 }] "every signal port in a pin group [lrange $strays 0 4]"
}

# lanes: a fence each, apart from each other, every member inside its own
if { "lanes" in $checks } {
    set fences {}
    foreach region [$block getRegions] {
        if { [regexp {^lane([0-9]+)$} [$region getName] -> lane] } {
            set box [lindex [$region getBoundaries] 0]
            dict set fences $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
        }
    }
    if { $lane_count == 0 } {
        foreach inst [$block getInsts] {
            if { [regexp $lane_pattern [plain_name $inst] -> lane] } {
                set lane_count [expr { max($lane_count, $lane + 1) }]
            }
        }
    }
    result [expr { $lane_count > 0 && [dict size $fences] == $lane_count }] \
        "[dict size $fences] lane fences for $lane_count lanes"
    set gap_ok 1
    dict for {lane first} $fences {
        dict for {other second} $fences {
            lassign $first ax0 ay0 ax1 ay1
            lassign $second bx0 by0 bx1 by1
            if { $lane >= $other } {
                continue
            }
            set apart [expr { max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) }]
            if { $apart < round($lane_channel * $dbu) - 1 } {
                set gap_ok 0
                puts [format "      lanes %d and %d are %.1f um apart" $lane $other [um $apart]]
            }
        }
    }
    result $gap_ok [format "lane fences at least %.0f um apart" $lane_channel]
    dict for {lane fence} $fences {
        lassign $fence x0 y0 x1 y1 region
        set count 0
        set outside 0
        set area 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr count
                set box [$inst getBBox]
                set area [expr { $area + [$box dx] * double([$box dy]) }]
                if { [$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1 } {
                    incr outside
                }
            }
        }
        set fill [expr { 100.0 * $area / (($x1 - $x0) * double($y1 - $y0)) }]
        result [expr { $count > 0 && $outside == 0 && $fill <= $lane_fill_limit }] \
            [format "lane %d: %d cells in a fence of %.0f x %.0f um, %.1f%% full, %d outside" \
                $lane $count [um [expr { $x1 - $x0 }]] [um [expr { $y1 - $y0 }]] $fill $outside]
    }
}

# scan: chains traced from scan_in to scan_out through buffers
proc next_on_net { net } {
    set found {}
    set pending [list $net]
    while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if { $pin eq "SCD" } {
                lappend found $inst
            } elseif { $pin eq "A" && [regexp {_(buf|inv)_} [[$inst getMaster] getName]] } {
                set output [[$inst findITerm [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]] getNet]
                if { $output ne "NULL" } {
                    lappend pending $output
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if { [string match "$::scan_out_port\\\[*" [$bterm getName]] } {
                lappend found $bterm
            }
        }
    }
    return $found
}

if { "scan" in $checks } {
    set domains [register_domains $block $scan_masters $clock_roots]
    set first_stage [first_stages $domains $synchronizer_pattern]
    set total [expr { $scan_chains_core + $scan_chains_sample + $scan_chains_fabric }]
    array set on_chain {}
    array set lengths {}
    for { set index 0 } { $index < $total } { incr index } {
        set port [$block findBTerm "$scan_in_port\[$index\]"]
        if { $port eq "NULL" } {
            result 0 "port $scan_in_port\[$index\] missing"
            continue
        }
        set chain {}
        set end ""
        set next [next_on_net [$port getNet]]
        while { [llength $next] == 1 } {
            set item [lindex $next 0]
            if { [catch { $item getMaster }] } {
                set end [$item getName]
                break
            }
            if { [info exists on_chain($item)] } {
                break
            }
            set on_chain($item) $index
            lappend chain $item
            set next [next_on_net [[$item findITerm Q] getNet]]
        }
        if { $end ne "$scan_out_port\[$index\]" } {
            result 0 "chain $index from $scan_in_port\[$index\] does not end on $scan_out_port\[$index\]"
            continue
        }
        set chain_domains [lsort -unique [lmap inst $chain { lindex [dict get $domains $inst] 0 }]]
        result [expr { [llength $chain_domains] == 1 }] \
            "chain $index: [llength $chain] registers, domain [join $chain_domains {, }]"
        if { [llength $chain_domains] == 1 } {
            lappend lengths($chain_domains) [llength $chain]
        }
        set last [lindex $chain end]
        result [expr { ![dict exists $first_stage $last] }] "chain $index ends on [plain_name $last], no synchronizer first stage"
    }
    foreach {domain_name count} [list core $scan_chains_core sample $scan_chains_sample fabric $scan_chains_fabric] {
        set found [expr { [info exists lengths($domain_name)] ? [llength $lengths($domain_name)] : 0 }]
        result [expr { $found == $count }] "$found chains in the $domain_name domain, planned $count"
        if { $found > 0 } {
            set sorted [lsort -integer $lengths($domain_name)]
            result [expr { [lindex $sorted end] - [lindex $sorted 0] <= 1 }] \
                "$domain_name chains balanced, [lindex $sorted 0] to [lindex $sorted end] registers"
        }
    }
    set missing [expr { [dict size $domains] - [array size on_chain] }]
    result [expr { $missing == 0 }] "every scan register on a chain, $missing left out"
}

# routing layers: signals between Metal1 and Metal5
if { "layers" in $checks } {
    set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
    foreach range [list $signal_layers $clock_layers] {
        lassign [split $range -] low high
        result [expr { $low in $allowed && $high in $allowed }] "routing layers $range within Metal1 to Metal5"
    }
    set stray 0
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if { [$bterm getSigType] eq "SIGNAL" && [[$shape getTechLayer] getName] ni $allowed } {
                    incr stray
                }
            }
        }
    }
    result [expr { $stray == 0 }] "signal pins within Metal1 to Metal5 ($stray outside)"
    set wired 0
    set high_wires 0
    set def [open $def_file]
    set in_nets 0
    while { [gets $def line] >= 0 } {
        if { [regexp {^NETS } $line] } {
            set in_nets 1
        } elseif { [regexp {^END NETS} $line] } {
            break
        } elseif { $in_nets && [regexp {(ROUTED|NEW) (\S+)} $line -> - layer] } {
            incr wired
            if { $layer ni $allowed } {
                incr high_wires
            }
        }
    }
    close $def
    result [expr { $high_wires == 0 }] "signal wiring within Metal1 to Metal5 ($wired segments read, $high_wires above)"
}

puts ""
if { $failures > 0 } {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
