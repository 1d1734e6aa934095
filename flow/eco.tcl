source flow/settings.tcl
source flow/timing_report.tcl
set ::clock_tree_built 1

# the routed release database, and the patch that flow/eco_patch.py derived from it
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
set db [ord::get_db]

# every start cell stays where it is
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    lappend start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# the patch
set added_cells {}
set removed_cells {}
set touched_nets {}
proc eco_remove_cell { name } {
    global block removed_cells
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
        error "eco: no cell $name to remove"
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
}
proc eco_add_net { name } {
    global block
    if { [$block findNet $name] ne "NULL" } {
        error "eco: net $name exists"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
}
proc eco_add_cell { name master_name x y orient } {
    global block db added_cells
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added_cells $inst
}
proc eco_connect { inst_name pin net_name } {
    global block
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" || $net eq "NULL" } {
        error "eco: no cell $inst_name or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
    }
    $iterm connect $net
}
proc eco_touched_net { name } {
    global block touched_nets
    set net [$block findNet $name]
    if { $net eq "NULL" } {
        error "eco: no net $name"
    }
    lappend touched_nets $net
}
source $patch_file

# nets that only the removed cells used
set removed_nets 0
foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0 } {
        continue
    }
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, $removed_nets nets removed"

# the patch puts each new cell on free sites beside its cone that no wire of Metal1 or Metal2
# crosses, so the legality check is all that placement needs
global_connect
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
check_placement -verbose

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

set stage_start [clock seconds]
file mkdir $out_dir/reports
detailed_route -output_drc $out_dir/reports/eco_drc.rpt
puts "detailed_route: [expr { [clock seconds] - $stage_start }] s"

# antennas of the rerouted nets
for { set round 1 } { $round <= 3 } { incr round } {
    set antenna_faults [check_antennas -report_file $out_dir/reports/eco_antenna.rpt]
    puts "antenna round $round: $antenna_faults violations"
    if { $antenna_faults == 0 } {
        break
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $out_dir/reports/eco_drc.rpt
}
foreach net $held_nets {
    $net clearSpecial
}
foreach {name status} $start_status {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
        $inst setPlacementStatus $status
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

set antenna_faults [check_antennas -report_file $out_dir/reports/eco_antenna.rpt]
set route_faults 0
set report [open $out_dir/reports/eco_drc.rpt]
while { [gets $report line] >= 0 } {
    if { [string match "violation type:*" $line] } {
        incr route_faults
    }
}
close $report
puts "antenna violations: $antenna_faults"
puts "router violations: $route_faults"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    set scale [dict get $wire_capacitance_scale $corner]
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $out_dir/final.spef > $out_dir/final_$corner.spef
    exec grep -q "^\\*C_UNIT $scale PF\$" $out_dir/final_$corner.spef
    read_spef -corner $scene $out_dir/final_$corner.spef
}
stage_report eco

if { $route_faults > 0 || $antenna_faults > 0 } {
    error "$route_faults router and $antenna_faults antenna violations left"
}
