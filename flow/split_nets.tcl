# Five shapes of a net at one point of a layer (wire ends, a wire running through counted twice,
# and vias) are listed although the metal there is whole. The sign-off's extraction orders each
# wire before it extracts, and that ordering can drop one of the joins at such a point, depending on
# the order of the shapes in the wire. It read net5080 of release 3.0's first route in two pieces
# this way. With four shapes at the point no order that was tried came out split.
set split_shape_limit 5

proc split_find { parents node } {
    upvar 1 $parents parent
    while { $parent($node) ne $node } {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc split_join { parents first second } {
    upvar 1 $parents parent
    set root [split_find parent $first]
    set other [split_find parent $second]
    if { $root ne $other } {
        set parent($other) $root
    }
}

proc split_node { parents nodes layer x y } {
    upvar 1 $parents parent $nodes layer_nodes
    set key "$layer $x $y"
    if { ![info exists parent($key)] } {
        set parent($key) $key
        lappend layer_nodes($layer) $key
    }
    return $key
}

proc split_point { dbu key } {
    lassign $key layer x y
    return [format "%s (%.3f, %.3f)" $layer [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# the pin shapes of a terminal as {layer xmin ymin xmax ymax}
proc split_pin_boxes { terminal } {
    set boxes {}
    if { [string match "*dbITerm*" $terminal] } {
        foreach geometry [$terminal getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    } else {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc split_terminal_name { terminal } {
    if { [string match "*dbITerm*" $terminal] } {
        return "[[$terminal getInst] getName]/[[$terminal getMTerm] getName]"
    }
    return [$terminal getName]
}

# why the extraction can read the net in pieces, or "" when it reads it whole
proc split_reason { net dbu } {
    global split_shape_limit
    set terminals [concat [$net getITerms] [$net getBTerms]]
    set wire [$net getWire]
    if { $wire eq "NULL" } {
        return "not routed"
    }

    # points, wires and vias of the routed wire
    array set parent {}
    array set layer_nodes {}
    array set ends {}
    array set vias {}
    array set junctions {}
    array set marked {}
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while { 1 } {
        set code [$decoder next]
        if { $code == $odb::dbWireDecoder_END_DECODE } {
            break
        }
        if { $code == $odb::dbWireDecoder_PATH } {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif { $code == $odb::dbWireDecoder_JUNCTION || $code == $odb::dbWireDecoder_SHORT } {
            set value [$decoder getJunctionValue]
            if { ![info exists junctions($value)] } {
                error "net [$net getName]: a path starts at shape $value, which the wire does not hold"
            }
            set layer [[$decoder getLayer] getName]
            lassign [lrange $junctions($value) 1 2] x y
            set previous [split_node parent layer_nodes $layer $x $y]
            split_join parent $previous $junctions($value)
        } elseif { $code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT } {
            lassign [$decoder getPoint] x y
            set node [split_node parent layer_nodes $layer $x $y]
            if { $previous ne "" && $previous ne $node } {
                lappend segments [list $previous $node]
                incr ends($previous)
                incr ends($node)
                split_join parent $previous $node
            }
            set previous $node
            set junctions([$decoder getJunctionId]) $node
        } elseif { $code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA } {
            if { $previous eq "" } {
                error "net [$net getName]: a via without a point before it"
            }
            lassign [lrange $previous 1 2] x y
            set layer [[$decoder getLayer] getName]
            set node [split_node parent layer_nodes $layer $x $y]
            incr vias($previous)
            incr vias($node)
            split_join parent $previous $node
            set previous $node
            set junctions([$decoder getJunctionId]) $node
        } elseif { $code == $odb::dbWireDecoder_ITERM || $code == $odb::dbWireDecoder_BTERM } {
            set term [expr { $code == $odb::dbWireDecoder_ITERM ? [$decoder getITerm] : [$decoder getBTerm] }]
            lappend marked($previous) $term
        } elseif { $code == $odb::dbWireDecoder_RECT || $code == $odb::dbWireDecoder_RULE } {
            # patches add metal to a point already read, and rules change no joint
        } else {
            error "net [$net getName]: wire code $code is not read by this check"
        }
    }

    # a point on another wire of its layer is a joint, and a wire through it counts twice
    array set through {}
    foreach segment $segments {
        lassign $segment from to
        lassign $from layer x0 y0
        lassign [lrange $to 1 2] x1 y1
        set xlow [expr { min($x0, $x1) }]
        set xhigh [expr { max($x0, $x1) }]
        set ylow [expr { min($y0, $y1) }]
        set yhigh [expr { max($y0, $y1) }]
        foreach node $layer_nodes($layer) {
            lassign [lrange $node 1 2] x y
            if { $node ne $from && $node ne $to && $x >= $xlow && $x <= $xhigh && $y >= $ylow && $y <= $yhigh } {
                incr through($node) 2
                split_join parent $node $from
            }
        }
    }

    # crowded points
    set crowded {}
    foreach node [lsort [array names parent]] {
        set shapes 0
        foreach count {ends vias through} {
            if { [info exists ${count}($node)] } {
                incr shapes [set ${count}($node)]
            }
        }
        if { $shapes >= $split_shape_limit } {
            lappend crowded "$shapes shapes meet at [split_point $dbu $node]"
        }
    }
    if { [llength $crowded] > 0 } {
        return [join $crowded ", "]
    }

    # pins, whose own metal joins every wire that reaches them
    set reached {}
    set unreached {}
    foreach terminal $terminals {
        set nodes {}
        foreach node [array names marked] {
            if { $terminal in $marked($node) } {
                lappend nodes $node
            }
        }
        foreach box [split_pin_boxes $terminal] {
            lassign $box layer xmin ymin xmax ymax
            if { ![info exists layer_nodes($layer)] } {
                continue
            }
            foreach node $layer_nodes($layer) {
                lassign [lrange $node 1 2] x y
                if { $x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax } {
                    lappend nodes $node
                }
            }
            # a wire over the pin without a point in it
            foreach segment $segments {
                lassign $segment from to
                lassign $from wire_layer x0 y0
                lassign [lrange $to 1 2] x1 y1
                if { $wire_layer eq $layer && min($x0, $x1) <= $xmax && max($x0, $x1) >= $xmin
                     && min($y0, $y1) <= $ymax && max($y0, $y1) >= $ymin } {
                    lappend nodes $from
                }
            }
        }
        if { [llength $nodes] == 0 } {
            lappend unreached [split_terminal_name $terminal]
            continue
        }
        foreach node [lrange $nodes 1 end] {
            split_join parent [lindex $nodes 0] $node
        }
        lappend reached [lindex $nodes 0]
    }
    set pieces {}
    foreach node $reached {
        lappend pieces [split_find parent $node]
    }
    set count [expr { [llength [lsort -unique $pieces]] + [llength $unreached] }]
    if { $count > 1 } {
        set text "pins in $count pieces"
        if { [llength $unreached] > 0 } {
            append text ", no wire reaches [join [lrange $unreached 0 2] {, }]"
        }
        return $text
    }
    return ""
}

# {net reason} for each signal net with two or more pins that the extraction can read in pieces
proc split_nets { block } {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if { [$net getSigType] in {POWER GROUND} } {
            continue
        }
        if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
            continue
        }
        set reason [split_reason $net $dbu]
        if { $reason ne "" } {
            lappend found [list [$net getName] $reason]
        }
    }
    return $found
}

# Run alone, with no design loaded, the check reads the layout that DEF names and fails on any
# net that it lists.
if { [ord::get_db_block] eq "NULL" } {
    source flow/settings.tcl
    if { ![info exists ::env(DEF)] || ![file exists $::env(DEF)] } {
        puts "FAIL  no layout: DEF names no file"
        exit 1
    }
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if { [$net getWire] ne "NULL" } {
            incr routed
        }
    }
    if { $routed == 0 } {
        puts "FAIL  $::env(DEF) holds no routed net"
        exit 1
    }
    if { [catch { split_nets $block } found] } {
        puts "FAIL  $found"
        exit 1
    }
    # with SPLIT_OPENS_ONLY a point of five shapes is only noted, as the route stage leaves a net
    # that routed the same way twice to the sign-off's parasitics check
    set opens_only [expr { [info exists ::env(SPLIT_OPENS_ONLY)] && $::env(SPLIT_OPENS_ONLY) ne "" }]
    set failed 0
    foreach finding $found {
        lassign $finding name reason
        if { $opens_only && [string match "*shapes meet at*" $reason] && ![string match "*pieces*" $reason] } {
            puts "note  $name: $reason"
        } else {
            puts "FAIL  $name: $reason"
            incr failed
        }
    }
    puts "split nets: [llength $found] of $routed routed nets, $failed failed"
    exit [expr { $failed > 0 }]
}
