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
set touched_nets {}
proc eco_add_net { name } {
    global block
    if { [$block findNet $name] ne "NULL" } {
        error "eco: net $name exists"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
}
proc eco_connect { inst_name pin net_name } {
    global block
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
}
proc eco_spare { inst_name logic } {
    global block spare_cells
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
        error "eco: no spare cell $inst_name"
    }
    lappend spare_cells $inst
    puts [format "eco: %s %s for %s" $inst_name [[$inst getMaster] getName] $logic]
}
set flop_pins {}
proc eco_flop { inst_name reference } {
    lappend ::flop_pins $inst_name/CLK $reference/CLK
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
puts "eco: [llength $spare_cells] spare cells used, [llength $touched_nets] nets to route again"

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
foreach net $held_nets {
    $net clearSpecial
}

# no diode can be added, so an antenna fault stops the change
set antenna_faults [check_antennas -report_file $out_dir/reports/eco_antenna.rpt]
set route_faults 0
if { [file exists $out_dir/reports/eco_drc.rpt] } {
    set report [open $out_dir/reports/eco_drc.rpt]
    while { [gets $report line] >= 0 } {
        if { [string match "violation type:*" $line] } {
            incr route_faults
        }
    }
    close $report
}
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
foreach {flop reference} $flop_pins {
    set flop_arrival [get_property [get_pins $flop] arrival_max_rise]
    set reference_arrival [get_property [get_pins $reference] arrival_max_rise]
    puts [format "eco clock: %s arrives at %.3f ns, %s at %.3f ns, latest of the scenes" $flop $flop_arrival \
        $reference $reference_arrival]
}

if { $route_faults > 0 || $antenna_faults > 0 } {
    error "$route_faults router and $antenna_faults antenna violations left"
}
