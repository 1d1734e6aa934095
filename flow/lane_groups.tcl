# Cells join the placement group of a lane when every labelled driver and load over
# nets of low fanout belongs to that group. Other loads of the same net are no
# neighbours, so a lane register that also feeds shared logic keeps its own loads.
# Registers outside the lanes, macros, members of other groups and cells that
# meet two groups are labelled shared and stay outside the fences.
# Labels spread one logic level a round from both sides, so a path between a
# lane and shared logic is split near its middle. Once cells are placed, a cell
# joins a lane only if it already lies within reach of the fence.
proc assign_lane_cells { block groups max_fanout { reach -1 } } {
    array set label {}
    array set neighbours {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if { $group ne "NULL" && [dict exists $groups [$group getName]] } {
            set label($inst) [$group getName]
        } elseif { $group ne "NULL" || [$inst isBlock] || [is_register $inst] } {
            set label($inst) shared
        }
    }

    foreach net [$block getNets] {
        if { [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 } {
            continue
        }
        set iterms [$net getITerms]
        if { [llength $iterms] > $max_fanout } {
            continue
        }
        set drivers {}
        set loads {}
        foreach iterm $iterms {
            if { [$iterm isOutputSignal] } {
                lappend drivers [$iterm getInst]
            } else {
                lappend loads [$iterm getInst]
            }
        }
        foreach inst $drivers {
            lappend neighbours($inst) {*}$loads
        }
        foreach inst $loads {
            lappend neighbours($inst) {*}$drivers
        }
    }

    set frontier [array names label]
    while { [llength $frontier] > 0 } {
        set candidates {}
        foreach inst $frontier {
            if { ![info exists neighbours($inst)] } {
                continue
            }
            foreach other $neighbours($inst) {
                if { ![info exists label($other)] && [[$other getMaster] getType] eq "CORE" } {
                    lappend candidates $other
                }
            }
        }
        set candidates [lsort -unique $candidates]
        set decided {}
        foreach inst $candidates {
            set seen {}
            foreach other $neighbours($inst) {
                if { [info exists label($other)] && $other ne $inst } {
                    lappend seen $label($other)
                }
            }
            set seen [lsort -unique $seen]
            set lane [expr { [llength $seen] == 1 ? [lindex $seen 0] : "shared" }]
            if { $lane ne "shared" && $reach >= 0 && ![near_fence $inst [dict get $groups $lane] $reach] } {
                set lane shared
            }
            lappend decided $inst $lane
        }
        foreach {inst lane} $decided {
            set label($inst) $lane
        }
        set frontier $candidates
    }

    set added 0
    foreach inst [array names label] {
        set lane $label($inst)
        if { $lane ne "shared" && [$inst getGroup] eq "NULL" } {
            [dict get $groups $lane] addInst $inst
            incr added
        }
    }
    return $added
}

proc is_register { inst } {
    foreach mterm [[$inst getMaster] getMTerms] {
        if { [$mterm getName] eq "CLK" } {
            return 1
        }
    }
    return 0
}

proc near_fence { inst group reach } {
    lassign [$inst getLocation] x y
    foreach box [[$group getRegion] getBoundaries] {
        if { $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
                && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach } {
            return 1
        }
    }
    return 0
}

# A history filter's group takes the logic that serves that filter alone: cells whose loads all
# lie in the filter (fanout) and cells fed only by it (fanin), however deep behind the shared
# control. Repair rebuilds inverter trees and can give a gate of one filter the loads of another,
# so on the fanout side such a gate moves to the group of its loads. Cells in no group join only
# within reach of the fence.
proc assign_filter_cones { groups names side { reach -1 } } {
    set back [expr { $side eq "fanout" ? "cell_drivers" : "cell_loads" }]
    set ahead [expr { $side eq "fanout" ? "cell_loads" : "cell_drivers" }]
    array set owner {}
    foreach name $names {
        set group [dict get $groups $name]
        set frontier [$group getInsts]
        while { [llength $frontier] > 0 } {
            set next {}
            foreach inst $frontier {
                foreach cell [$back $inst] {
                    if { $cell eq "port" } {
                        continue
                    }
                    set current [$cell getGroup]
                    if { [[$cell getMaster] getType] ne "CORE" || [is_register $cell] || ($current ne "NULL"
                            && ($side eq "fanin" || [$current getName] ni $names)) } {
                        continue
                    }
                    if { ![info exists owner($cell)] } {
                        set owner($cell) $name
                        if { $current eq "NULL" && $reach >= 0 && ![near_fence $cell $group $reach] } {
                            set owner($cell) shared
                        }
                        lappend next $cell
                    } elseif { $owner($cell) ne $name && $owner($cell) ne "shared" } {
                        set owner($cell) shared
                        lappend next $cell
                    }
                }
            }
            set frontier $next
        }
    }

    # drop cells that meet logic outside their filter until none is left
    set changed 1
    while { $changed } {
        set changed 0
        foreach cell [array names owner] {
            set name $owner($cell)
            if { $name eq "shared" } {
                continue
            }
            foreach other [$ahead $cell] {
                if { $other eq "port" } {
                    set keep 0
                } elseif { [info exists owner($other)] } {
                    set keep [expr { $owner($other) eq $name }]
                } else {
                    set group [$other getGroup]
                    set keep [expr { $group ne "NULL" && [$group getName] eq $name }]
                }
                if { !$keep } {
                    set owner($cell) shared
                    set changed 1
                    break
                }
            }
        }
    }

    set added 0
    foreach cell [array names owner] {
        set name $owner($cell)
        set current [$cell getGroup]
        if { $name eq "shared" || ($current ne "NULL" && [$current getName] eq $name) } {
            continue
        }
        if { $current ne "NULL" } {
            $current removeInst $cell
        }
        [dict get $groups $name] addInst $cell
        incr added
    }
    return $added
}

# cells on the signal nets into and out of a cell; a port stands as "port"
proc cell_drivers { inst } {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
            continue
        }
        if { [$net getBTermCount] > 0 } {
            lappend cells port
        }
        foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
                lappend cells [$other getInst]
            }
        }
    }
    return $cells
}

proc cell_loads { inst } {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" } {
            continue
        }
        if { [$net getBTermCount] > 0 } {
            lappend cells port
        }
        foreach other [$net getITerms] {
            if { [$other isInputSignal] } {
                lappend cells [$other getInst]
            }
        }
    }
    return $cells
}
