source flow/settings.tcl
source flow/scan_trace.tcl
source flow/clock_gates.tcl

# layout and parts to check
set def_file [setting DEF $out_dir/place.def]
set checks [setting CHECKS {outline utilization macros pins lanes scan layers spares}]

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
        set spare_area 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr count
                set box [$inst getBBox]
                if { [string match spare_* [$inst getName]] } {
                    set spare_area [expr { $spare_area + [$box getDX] * double([$box getDY]) }]
                } else {
                    set area [expr { $area + [$box getDX] * double([$box getDY]) }]
                }
                if { [$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1 } {
                    incr outside
                }
            }
        }

        # the spare cells count, since the fences are sized with them
        set fence_area [expr { ($x1 - $x0) * double($y1 - $y0) }]
        set fill [expr { 100.0 * ($area + $spare_area) / $fence_area }]
        result [expr { $count > 0 && $outside == 0 && $fill <= $lane_fill_limit }] \
            [format "lane %d: %d cells in a fence of %.0f x %.0f um, %.1f%% full (%.1f%% spare cells), %d outside" \
                $lane $count [um [expr { $x1 - $x0 }]] [um [expr { $y1 - $y0 }]] $fill \
                [expr { 100.0 * $spare_area / $fence_area }] $outside]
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

# spares: clusters by kind and region, their reach over the standard-cell area, ties and clocks
set spare_reach 200.0
set spare_sample_step 10.0
set tie_fanout_limit 8
set spare_kinds {
    flop sg13g2_dfrbp_*
    nand sg13g2_nand2_*
    nor  sg13g2_nor2_*
    aoi  sg13g2_a*oi_*
    oai  sg13g2_o*ai_*
    mux  sg13g2_mux2_*
    xnor sg13g2_xnor2_*
    inv  sg13g2_inv_*
    buf  sg13g2_buf_*
    tie  sg13g2_tie*
}
set spare_units {
    scheduler  {u_scheduler}               core
    history    {u_history}                 core
    peak_merge {u_peak_merge}              core
    capture    {u_capture}                 sample
    ahb_config {u_ahb_slave u_config_regs} fabric
}
set unit_reach 50.0
set unit_cells 8

proc listed { items } {
    if { [llength $items] == 0 } {
        return ""
    }
    return " ([llength $items] not: [join [lrange $items 0 4] {, }][expr { [llength $items] > 5 ? ", ..." : "" }])"
}

proc spare_kind { master_name } {
    foreach {kind pattern} $::spare_kinds {
        if { [string match $pattern $master_name] } {
            return $kind
        }
    }
    return ""
}

proc clock_domain { net } {
    if { $net eq "NULL" } {
        return ""
    }
    lassign [clock_root $net] port inverted
    foreach {domain root} $::clock_roots {
        if { $port eq $root } {
            return $domain
        }
    }
    return ""
}

if { "spares" in $checks } {
    array set cluster_cells {}
    array set cluster_kinds {}
    array set cluster_x {}
    array set cluster_y {}
    array set cluster_domains {}
    set spare_area 0.0
    set cell_area 0.0
    set strays {}
    set unclocked {}
    set untied {}
    set driving {}
    set half_used {}
    set gated {}
    array set cluster_used {}

    # spare flops sit on the core root gate's output or a root mux's, behind no other gate
    set root_gate ""
    if { [catch { set spare_gates [clock_gates $block] } message] } {
        result 0 "clock gates traced: $message"
        set spare_gates {}
    }
    dict for {inst entry} $spare_gates {
        if { [lindex $entry 0] eq "root" } {
            set root_gate $inst
        }
    }
    foreach inst [$block getInsts] {
        if { [$inst isBlock] } {
            continue
        }
        set box [$inst getBBox]
        set area [expr { [um [$box getDX]] * [um [$box getDY]] }]
        set cell_area [expr { $cell_area + $area }]
        if { ![regexp {^spare_([^_]+)_} [$inst getName] -> cluster] } {
            continue
        }
        set spare_area [expr { $spare_area + $area }]
        set kind [spare_kind [[$inst getMaster] getName]]
        if { $kind eq "" } {
            lappend strays [$inst getName]
            continue
        }
        lappend cluster_cells($cluster) $inst
        dict incr cluster_kinds($cluster) $kind
        lappend cluster_x($cluster) [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        lappend cluster_y($cluster) [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]

        # a spare that a metal-only change has used drives a load, and no input of it stays tied
        set used 0
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
                continue
            }
            if { $kind ne "tie" && [$iterm isOutputSignal] && [$net getITermCount] + [$net getBTermCount] > 1 } {
                set used 1
            }
            if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" } {
                set driver [$net getFirstOutput]
                if { $driver ne "NULL" && [spare_kind [[[$driver getInst] getMaster] getName]] eq "tie" } {
                    lappend tied [[$iterm getMTerm] getName]
                }
            }
        }
        if { $used } {
            lappend cluster_used($cluster) $inst
            if { [llength $tied] > 0 } {
                lappend half_used "[$inst getName] ([join $tied {, }])"
            }
            if { $kind eq "flop" } {
                set domain [clock_domain [[$inst findITerm CLK] getNet]]
                if { $domain eq "" } {
                    lappend unclocked [$inst getName]
                } else {
                    dict incr cluster_domains($cluster) $domain
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if { $kind eq "flop" && $pin eq "CLK" } {
                set domain [clock_domain $net]
                set above [gates_above $net]
                if { [llength $above] > ($domain eq "core" ? 1 : 0) || ([llength $above] == 1 && [lindex $above 0] ne $root_gate) } {
                    lappend gated "[$inst getName] ([[lindex $above 0] getName])"
                }
                if { $domain eq "" } {
                    lappend unclocked [$inst getName]
                } else {
                    dict incr cluster_domains($cluster) $domain
                }
            } elseif { [$iterm isInputSignal] } {
                set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
                if { $driver eq "NULL" || [spare_kind [[[$driver getInst] getMaster] getName]] ne "tie" } {
                    lappend untied "[$inst getName]/$pin"
                }
            } elseif { $kind ne "tie" && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
                lappend driving [$inst getName]
            }
        }
    }
    set clusters [lsort -dictionary [array names cluster_cells]]
    result [expr { [llength $clusters] > 0 }] [format "%d spare clusters, %d cells, %.0f um2, %.2f%% of the other cells' area" \
        [llength $clusters] [expr { [llength [concat {*}[array get cluster_cells]]] - [llength $clusters] }] $spare_area \
        [expr { $cell_area > $spare_area ? 100.0 * $spare_area / ($cell_area - $spare_area) : 0.0 }]]
    result [expr { [llength $strays] == 0 }] "every spare cell of a kind of the mix[listed $strays]"

    # mix and clock of each cluster
    array set totals {}
    set incomplete {}
    foreach cluster $clusters {
        set xs $cluster_x($cluster)
        set ys $cluster_y($cluster)
        set cluster_x($cluster) [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
        set cluster_y($cluster) [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
        set missing {}
        foreach {kind pattern} $spare_kinds {
            if { ![dict exists $cluster_kinds($cluster) $kind] } {
                lappend missing $kind
            } else {
                incr totals($kind) [dict get $cluster_kinds($cluster) $kind]
            }
        }
        if { [llength $missing] > 0 } {
            lappend incomplete "$cluster (no [join $missing {, }])"
        }
        set domains [expr { [info exists cluster_domains($cluster)] ? [dict keys $cluster_domains($cluster)] : {} }]
        puts [format "      cluster %-4s at (%7.1f, %7.1f) um: %s; flops on %s" $cluster $cluster_x($cluster) \
            $cluster_y($cluster) [join [lmap {kind count} $cluster_kinds($cluster) { format "%s %d" $kind $count }] ", "] \
            [expr { [llength $domains] ? [join $domains ", "] : "no clock" }]]
    }
    puts "      spare cells by kind: [join [lmap {kind pattern} $spare_kinds { format "%s %d" $kind \
        [expr { [info exists totals($kind)] ? $totals($kind) : 0 }] }] {, }]"
    result [expr { [llength $incomplete] == 0 }] "every spare cluster holds every kind of the mix[listed $incomplete]"
    result [expr { [llength $unclocked] == 0 }] "every spare flop on a functional clock[listed $unclocked]"
    result [expr { [llength $gated] == 0 }] "every unused spare flop behind no gate but the core root gate[listed $gated]"
    result [expr { [llength $untied] == 0 }] "every unused spare input but the clock held by a tie cell[listed $untied]"
    result [expr { [llength $driving] == 0 }] "every unused spare output open[listed $driving]"
    set used_count [llength [concat {*}[array get cluster_used]]]
    set used_count [expr { $used_count - [llength [array names cluster_used]] }]
    result [expr { [llength $half_used] == 0 }] "$used_count spare cells used, none with an input left on a tie[listed $half_used]"
    foreach cluster [lsort -dictionary [array names cluster_used]] {
        puts "      cluster $cluster: used [join [lmap inst $cluster_used($cluster) { $inst getName }] {, }]"
    }

    # ties: at most the library's fanout limit each, spare or not
    set ties 0
    set overloaded {}
    set largest 0
    foreach inst [$block getInsts] {
        if { [spare_kind [[$inst getMaster] getName]] ne "tie" } {
            continue
        }
        incr ties
        set net [[$inst getFirstOutput] getNet]
        set loads [expr { $net eq "NULL" ? 0 : [$net getITermCount] - 1 + [$net getBTermCount] }]
        set largest [expr { max($largest, $loads) }]
        if { $loads > $tie_fanout_limit } {
            lappend overloaded "[$inst getName] ($loads)"
        }
    }
    result [expr { [llength $overloaded] == 0 }] \
        "$ties tie cells drive at most $tie_fanout_limit inputs each, largest $largest[listed $overloaded]"

    # regions: lanes by their fences, the other units by where their own cells lie
    set regions {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set inside {}
        foreach cluster $clusters {
            set x [expr { round($cluster_x($cluster) * $dbu) }]
            set y [expr { round($cluster_y($cluster) * $dbu) }]
            if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
                lappend inside $cluster
            }
        }
        lappend regions [list [$region getName] "" $inside]
    }
    array set unit_points {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach {unit prefixes domain} $spare_units {
            foreach prefix $prefixes {
                if { [string first "$prefix." $name] == 0 } {
                    set box [$inst getBBox]
                    lappend unit_points($unit) [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                        [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
                }
            }
        }
    }
    foreach {unit prefixes domain} $spare_units {
        set near {}
        if { [info exists unit_points($unit)] } {
            foreach cluster $clusters {
                set count 0
                foreach point $unit_points($unit) {
                    if { hypot([lindex $point 0] - $cluster_x($cluster), [lindex $point 1] - $cluster_y($cluster)) <= $unit_reach } {
                        incr count
                    }
                }
                if { $count >= $unit_cells } {
                    lappend near $cluster
                }
            }
        }
        lappend regions [list $unit $domain $near]
    }
    foreach entry $regions {
        lassign $entry region domain near
        set cells 0
        set own_clock 0
        foreach cluster $near {
            incr cells [llength $cluster_cells($cluster)]
            if { [info exists cluster_domains($cluster)] && [dict exists $cluster_domains($cluster) $domain] } {
                set own_clock 1
            }
        }
        set used_here 0
        foreach cluster $near {
            if { [info exists cluster_used($cluster)] } {
                incr used_here [llength $cluster_used($cluster)]
            }
        }
        if { [llength $near] == 0 } {
            result 0 "region $region: no spare cluster"
        } elseif { $domain ne "" && !$own_clock } {
            result 0 "region $region: spare clusters [join $near {, }], none with flops on the $domain clock"
        } else {
            result 1 [format "region %s: %d spare cluster%s (%s), %d cells, %d used, %d left%s" $region [llength $near] \
                [expr { [llength $near] > 1 ? "s" : "" }] [join $near {, }] $cells $used_here \
                [expr { $cells - $used_here }] [expr { $domain eq "" ? "" : ", flops on the $domain clock" }]]
        }
    }

    # reach: every sample of the rows within 200 um of a cluster
    array set segments {}
    set area_x0 1e12
    set area_y0 1e12
    set area_x1 -1e12
    set area_y1 -1e12
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [$box dy]
        lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
        set area_x0 [expr { min($area_x0, [$box xMin]) }]
        set area_y0 [expr { min($area_y0, [$box yMin]) }]
        set area_x1 [expr { max($area_x1, [$box xMax]) }]
        set area_y1 [expr { max($area_y1, [$box yMax]) }]
    }
    # clusters binned by the reach: a sample farther than the reach from every cluster of its own
    # and the neighbouring bins is farther from all
    set free_clusters {}
    foreach cluster $clusters {
        set used_here [expr { [info exists cluster_used($cluster)] ? [llength $cluster_used($cluster)] : 0 }]
        if { $used_here < [llength $cluster_cells($cluster)] } {
            lappend free_clusters $cluster
        }
    }
    array set cluster_bins {}
    foreach cluster $free_clusters {
        lappend cluster_bins([expr { int(floor($cluster_x($cluster) / $spare_reach)) }],[expr { int(floor($cluster_y($cluster) / $spare_reach)) }]) $cluster
    }
    set step [expr { round($spare_sample_step * $dbu) }]
    set samples 0
    set far 0
    set worst 0.0
    set worst_at ""
    for { set y [expr { $area_y0 + $step / 2 }] } { $y < $area_y1 } { incr y $step } {
        set row_y [expr { $area_y0 + ($y - $area_y0) / $row_height * $row_height }]
        if { ![info exists segments($row_y)] } {
            continue
        }
        for { set x [expr { $area_x0 + $step / 2 }] } { $x < $area_x1 } { incr x $step } {
            set in_row 0
            foreach segment $segments($row_y) {
                if { $x >= [lindex $segment 0] && $x <= [lindex $segment 1] } {
                    set in_row 1
                    break
                }
            }
            if { !$in_row } {
                continue
            }
            incr samples
            set sample_x [um $x]
            set sample_y [um $y]
            set column [expr { int(floor($sample_x / $spare_reach)) }]
            set bin_row [expr { int(floor($sample_y / $spare_reach)) }]
            set nearby {}
            for { set i [expr { $column - 1 }] } { $i <= $column + 1 } { incr i } {
                for { set j [expr { $bin_row - 1 }] } { $j <= $bin_row + 1 } { incr j } {
                    if { [info exists cluster_bins($i,$j)] } {
                        lappend nearby {*}$cluster_bins($i,$j)
                    }
                }
            }
            set nearest 1e12
            foreach cluster [expr { [llength $nearby] ? $nearby : $free_clusters }] {
                set nearest [expr { min($nearest, hypot($sample_x - $cluster_x($cluster), $sample_y - $cluster_y($cluster))) }]
            }
            if { $nearest > $spare_reach && [llength $nearby] } {
                foreach cluster $free_clusters {
                    set nearest [expr { min($nearest, hypot($sample_x - $cluster_x($cluster), $sample_y - $cluster_y($cluster))) }]
                }
            }
            if { $nearest > $spare_reach } {
                incr far
            }
            if { $nearest > $worst } {
                set worst $nearest
                set worst_at [format "(%.0f, %.0f) um" [um $x] [um $y]]
            }
        }
    }
    result [expr { $samples > 0 && $far == 0 }] [format "%d samples of the standard-cell area on a %.0f um grid, %d farther than %.0f um from a spare cluster with free cells, farthest %.1f um at %s" \
        $samples $spare_sample_step $far $spare_reach $worst $worst_at]
}

puts ""
if { $failures > 0 } {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
