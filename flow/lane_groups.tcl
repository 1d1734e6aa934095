# Cells join the placement group of a lane or history filter when every
# labelled neighbour over nets of low fanout belongs to that group. Registers
# outside the groups, macros and cells that meet two groups are labelled shared
# and stay outside the fences.
# Labels spread one logic level a round from both sides, so a path between a
# lane and shared logic is split near its middle. Once cells are placed, a cell
# joins a lane only if it already lies within reach of the fence.
proc assign_lane_cells { block groups max_fanout { reach -1 } } {
    array set label {}
    array set neighbours {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if { $group ne "NULL" } {
            set label($inst) [$group getName]
        } elseif { [$inst isBlock] || [is_register $inst] } {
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
        set insts {}
        foreach iterm $iterms {
            lappend insts [$iterm getInst]
        }
        foreach inst $insts {
            lappend neighbours($inst) {*}$insts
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
