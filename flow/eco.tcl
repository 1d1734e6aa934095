source flow/settings.tcl
source flow/timing_report.tcl
set ::clock_tree_built 1

# the routed release database, and the change that flow/eco_spares.py derived for its spare cells
set start_db [setting START_DB build/pnr/final.odb]
set patch_file [setting PATCH build/eco/patch.tcl]
set eco_dir [setting ECO_OUT build/eco]
set out_dir [file dirname $start_db]
set input_stage [file rootname [file tail $start_db]]
source flow/scenes.tcl
set out_dir $eco_dir
load_mode func
load_mode shift

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# the change: new nets, and pins of spare cells and registers moved onto them
set spare_cells {}
set connected_cells {}
set touched_nets {}
proc eco_add_net { name } {
    global block
    if { [$block findNet $name] ne "NULL" } {
        error "eco: net $name exists"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
}
proc eco_connect { inst_name pin net_name } {
    global block connected_cells
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" || $net eq "NULL" } {
        error "eco: no cell $inst_name or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old ne "NULL" } {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    if { [lsearch -exact $connected_cells $inst] < 0 } {
        lappend connected_cells $inst
    }
}
proc eco_spare { inst_name logic distance } {
    global block spare_cells
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
        error "eco: no spare cell $inst_name"
    }
    lappend spare_cells [list $inst $logic $distance]
    puts [format "eco: %s %s for %s, %.1f um from its place" $inst_name [[$inst getMaster] getName] $logic $distance]
}
set flop_references {}
proc eco_flop { inst_name reference distance } {
    global flop_references
    dict set flop_references $inst_name [list $reference $distance]
    puts [format "eco: %s is clocked like %s, %.1f um from it" $inst_name $reference $distance]
}
proc eco_touched_net { name } {
    global block touched_nets
    set net [$block findNet $name]
    if { $net eq "NULL" } {
        error "eco: no net $name"
    }
    lappend touched_nets $net
}

# spare cells and their ties are dont_touch, which the edits must lift and put back
set held_cells {}
foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
}
source $patch_file
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
if { [llength [$block getInsts]] != $start_cells } {
    error "eco: the change added or removed cells"
}
set spare_insts [lmap entry $spare_cells { lindex $entry 0 }]
set rewired_cells [lmap inst $connected_cells { expr { [lsearch -exact $spare_insts $inst] < 0 ? $inst : [continue] } }]
puts "eco: [llength $spare_cells] spare cells used, [llength $rewired_cells] cells rewired, [llength $touched_nets] nets to route again"

# only the changed nets lose their wires
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $touched_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router moves routed wires to make way for new ones, so every other net is held as a
# special net while the changed nets are routed.
set touched_ids {}
foreach net $touched_nets {
    dict set touched_ids [$net getId] 1
}
set held_nets {}
foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $touched_ids [$net getId]] && [$net getWire] ne "NULL" } {
        $net setSpecial
        lappend held_nets $net
    }
}
puts "eco: [llength $held_nets] nets held, [llength $touched_nets] to route"

proc route_violations { file_name } {
    set found {}
    if { [file exists $file_name] } {
        set report [open $file_name]
        while { [gets $report line] >= 0 } {
            if { [string match "violation type:*" $line] } {
                lappend found [list [string trim [lindex [split $line :] 1]] {}]
            } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] && [llength $found] > 0 } {
                set last [lindex $found end]
                lset found end [list [lindex $last 0] [lmap word $sources { regsub {^net:} $word {} }]]
            }
        }
        close $report
    }
    return $found
}

# A held net that the router still finds in the way of a new connection is released and routed
# again with the changed nets, once.
set released_nets {}
file mkdir $out_dir/reports
for { set round 1 } { $round <= 2 } { incr round } {
    set stage_start [clock seconds]
    detailed_route -output_drc $out_dir/reports/eco_drc.rpt
    puts "detailed_route round $round: [expr { [clock seconds] - $stage_start }] s"
    set violations [route_violations $out_dir/reports/eco_drc.rpt]
    if { [llength $violations] == 0 || $round == 2 } {
        break
    }
    set releasing {}
    foreach violation $violations {
        foreach name [lindex $violation 1] {
            set net [$block findNet $name]
            if { $net ne "NULL" && [lsearch -exact $held_nets $net] >= 0 && [lsearch -exact $releasing $net] < 0 } {
                lappend releasing $net
            }
        }
    }
    if { [llength $releasing] == 0 } {
        break
    }
    foreach net $releasing {
        $net clearSpecial
        odb::dbWire_destroy [$net getWire]
        lappend released_nets [$net getName]
        lappend touched_nets $net
    }
    puts "eco: [llength $releasing] held nets in the way released: [lmap net $releasing { $net getName }]"
}
foreach net $held_nets {
    if { [$net isSpecial] } {
        $net clearSpecial
    }
}

# Nets that the sign-off's extraction could read in pieces are routed once more without timing,
# as the route stage does (flow/split_nets.tcl). Only the nets routed here can have changed.
source flow/split_nets.tcl
proc touched_split {} {
    global touched_nets block
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net $touched_nets {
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
set split [touched_split]
if { [llength $split] > 0 } {
    set reroute {}
    foreach finding $split {
        lassign $finding name reason
        puts "split net $name: $reason"
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        lappend reroute $name
    }
    foreach net $held_nets {
        $net setSpecial
    }
    detailed_route -output_drc $out_dir/reports/eco_drc.rpt -first_nets $reroute -no_timing
    foreach net $held_nets {
        $net clearSpecial
    }
    set opens 0
    foreach finding [touched_split] {
        lassign $finding name reason
        puts "split net $name after routing again: $reason"
        if { ![string match "*shapes meet at*" $reason] || [string match "*pieces*" $reason] } {
            incr opens
        }
    }
    if { $opens > 0 } {
        error "$opens nets still in pieces after routing again"
    }
}
puts "split nets: none of the routed nets in pieces"

# the spare cells used, their distance from the centre of the pins that each connects, and the
# nets released, for the run record
set listing [open $out_dir/spares_used.txt w]
foreach entry $spare_cells {
    lassign $entry inst logic distance
    lassign [$inst getLocation] x y
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    set line [format "spare %s %s cluster %s at %.2f %.2f for %s, %.1f um from its place" [$inst getName] \
        [[$inst getMaster] getName] $cluster [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $logic $distance]
    if { [dict exists $flop_references [$inst getName]] } {
        lassign [dict get $flop_references [$inst getName]] reference reference_distance
        append line [format ", %.1f um from %s" $reference_distance $reference]
    }
    puts $listing $line
}
foreach inst $rewired_cells {
    lassign [$inst getLocation] x y
    puts $listing [format "rewired {%s} %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
foreach name $released_nets {
    puts $listing "released $name"
}
close $listing
puts "eco: [llength $released_nets] nets released"

# no diode can be added, so an antenna fault stops the change
set antenna_faults [check_antennas -report_file $out_dir/reports/eco_antenna.rpt]
set route_faults [llength [route_violations $out_dir/reports/eco_drc.rpt]]
puts "antenna violations: $antenna_faults"
puts "router violations: $route_faults"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# timing on extracted wires, and the new flip-flop's clock against its reference register's
write_extraction $out_dir/final
foreach scene $scenes {
    read_spef -corner $scene $out_dir/final_[lindex [split $scene _] end].spef
}
stage_report eco
# the worst path through the output of each spare cell and each rewired cell, in each mode at each corner
foreach inst [concat $spare_insts $rewired_cells] {
    set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue] } }] 0]
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    foreach scene $scenes {
        set line [format "eco path %-10s %-16s" $scene [$inst getName]]
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -through $pin -scene $scene -path_delay $side -group_path_count 1] 0]
            if { $path_end eq "" } {
                append line [format " %s none" [expr { $side eq "max" ? "setup" : "hold" }]]
                continue
            }
            append line [format " %s %7.3f ns to %s" [expr { $side eq "max" ? "setup" : "hold" }] \
                [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
        }
        puts $line
    }
}

if { $route_faults > 0 || $antenna_faults > 0 } {
    error "$route_faults router and $antenna_faults antenna violations left"
}
