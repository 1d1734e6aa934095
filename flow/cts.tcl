source flow/settings.tcl
source flow/timing_report.tcl
source flow/clock_tree.tcl
source flow/clock_gates.tcl
set input_stage place
source flow/scenes.tcl
load_mode func

set block [ord::get_db_block]

# The fences have done their work in placement. They come off here because the legalizer keeps
# every cell that is no member out of a fence, so leaf buffers and repair buffers would land in
# the channels, up to 250 um from their registers.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder picks its cell families itself unless it is given a list. On the derived
# outline it kept to buffers, with a size 1 buffer ahead of the core gate, and the core tree
# came out 0.55 ns later than with inverters. Sizes 1 and 2 are left out because the builder
# used them for the stage that drives the gate and for chains of single loads.
set clock_tree_cells {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Bank gates are moved to the centre of their registers, where their subtree begins. The placer
# puts a gate by its enable logic, up to 2.4 mm from its registers, and the whole way out then
# lay behind the gate, on the latest branches of the tree. The enable paths pay for the move and
# are repaired below with the rest.
set bank_gate_reach 100.0
set moved_gates 0
dict for {gate entry} [clock_gates $block] {
    if { [lindex $entry 0] ne "bank" } {
        continue
    }
    lassign [pin_centre [gate_sinks $gate]] centre_x centre_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr { (abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / double($dbu) }]
    if { $distance <= $bank_gate_reach } {
        continue
    }
    $gate setLocation [expr { round($centre_x) }] [expr { round($centre_y) }]
    $gate setPlacementStatus PLACED
    puts [format "bank gate %s moved %.0f um to its registers" [$gate getName] $distance]
    incr moved_gates
}
puts "bank gates moved: $moved_gates"
if { $moved_gates > 0 } {
    detailed_placement
    estimate_parasitics -placement
}

# Trees of the functional clocks, from the leaves up. Built in one pass, the core tree put the
# lane and bank gates on its leaves, 1.0 to 1.2 ns behind the root gate though within 250 um of
# it, and their subtrees of 0.8 to 1.2 ns came on top. The shift mode comes in afterwards, so
# that the scan clock's way to the muxes gets no tree of its own and is balanced below.
set stage_start [clock seconds]
set cts_options [list -sink_clustering_size $cts_cluster_size -buf_list $clock_tree_cells]
hook cts_options

# subtrees behind the gates
set gates [clock_gates $block]
set gate_nets {}
set gate_clocks {}
dict for {gate entry} $gates {
    if { [lindex $entry 0] eq "root" } {
        set root_gate $gate
        continue
    }
    lappend gate_nets [[$gate findITerm GCLK] getNet]
    lappend gate_clocks [$gate findITerm CLK]
}
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net $gate_nets { $net getName }]

# The root gate drives every gate through one trunk cell and its own registers through one
# driver a region. These cells are dont_touch, or the last pass would take them out again.
set root_net [[$root_gate findITerm GCLK] getNet]
lassign [$root_gate getLocation] root_x root_y
set trunk_loads [lmap iterm $gate_clocks { expr { [$iterm getNet] eq $root_net ? $iterm : [continue] } }]
set register_loads [lmap iterm [$root_net getITerms] {
    expr { [$iterm isInputSignal] && $iterm ni $trunk_loads ? $iterm : [continue] }
}]
set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $trunk_loads { sta::db_to_sta_pin $iterm }] \
    -location [list [expr { $root_x / double($dbu) + 10.0 }] [expr { $root_y / double($dbu) }]] \
    -buffer_name clkbuf_trunk -net_name clknet_trunk]
[sta::sta_to_db_inst $trunk] setDoNotTouch 1
puts "clock trunk: [llength $trunk_loads] gates behind the root gate"

# two by two regions kept each register tree at 0.4 to 0.8 ns, under the gate subtrees, on this
# placement and on release 4.0's
set region_nets {}
set region_count 0
foreach region [pin_regions $register_loads 2 2] {
    lassign $region centre_x centre_y loads
    incr region_count
    set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }] \
        -location [list [expr { $centre_x / $dbu }] [expr { $centre_y / $dbu }]] \
        -buffer_name clkbuf_region_$region_count -net_name clknet_region_$region_count]
    set driver [sta::sta_to_db_inst $driver]
    $driver setDoNotTouch 1
    lappend region_nets [[$driver getFirstOutput] getNet]
    puts [format "clock region %d: %d registers around (%.0f, %.0f)" $region_count [llength $loads] \
        [expr { $centre_x / $dbu }] [expr { $centre_y / $dbu }]]
}
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net $region_nets { $net getName }]

# the way from the muxes, with each branch balanced by the delay behind it
clock_tree_synthesis {*}$cts_options
puts "clock_tree_synthesis: [expr { [clock seconds] - $stage_start }] s"
foreach inst [$block getInsts] { if { [string match spare_* [$inst getName]] } { $inst setDoNotTouch 1 } }
report_cts

# The kit's clock gate has one drive strength, and the tree builder places the first cell behind
# a gate where its subtree begins, so the root gate of release 4.0's first layout drove 0.15 pF
# of wire in 0.23 ns. A tree cell that a gate drives alone is moved next to the gate, and the
# stronger cell drives the long wire instead.
set moved 0
dict for {gate entry} [clock_gates $block] {
    set output [$gate findITerm GCLK]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
        continue
    }
    set cell [[lindex $loads 0] getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] } {
        continue
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [$cell getLocation] cell_x cell_y
    set distance [expr { (abs($gate_x - $cell_x) + abs($gate_y - $cell_y)) / double($dbu) }]
    if { $distance <= $gate_drive_reach } {
        continue
    }
    $cell setLocation [expr { $gate_x + [[$gate getMaster] getWidth] }] $gate_y
    $cell setPlacementStatus PLACED
    puts [format "%s moved %.0f um to %s" [$cell getName] $distance [$gate getName]]
    incr moved
}
puts "tree cells moved to their gates: $moved"

# A leaf net whose sinks lie far apart is split: the sinks nearer to the farthest sink than to the
# leaf cell get a copy of the leaf cell beside them, fed from the same net, so that they stay on
# the same level of the tree. The spare flip-flops in the lane regions are the only sinks
# of the root gate's tree there, and the tree builder once joined a cluster of them to registers
# 390 um away, with 184 ps of slew at the typical corner against 150 ps.
set split_leaves 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
        continue
    }
    set leaf [$driver getInst]
    set feed [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    set loads {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
            continue
        }
        if { [[$iterm getInst] getMaster] ne "NULL" && [string match clkbuf_* [[$iterm getInst] getName]] } {
            set loads {}
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr { (abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu) }]
        lappend loads [list $iterm $distance $x $y]
        set farthest [expr { max($farthest, $distance) }]
    }
    if { [llength $loads] < 2 || $farthest <= $leaf_reach } {
        continue
    }
    set far_load [lindex [lsort -real -index 1 $loads] end]
    set far_x [lindex $far_load 2]
    set far_y [lindex $far_load 3]
    set far {}
    foreach load $loads {
        lassign $load iterm distance x y
        if { abs($x - $far_x) + abs($y - $far_y) < $distance * $dbu } {
            lappend far $load
        }
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_far]
    set far_net [odb::dbNet_create $block [$net getName]_far]
    $far_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [lindex [lmap iterm [$copy getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load iterm distance x y
        set kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $far_net
        [$iterm getInst] setDoNotTouch $kept
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
    $copy setPlacementStatus PLACED
    puts [format "leaf %s split: %d of %d sinks up to %.0f um away to %s" [$net getName] [llength $far] \
        [llength $loads] $farthest [$copy getName]]
    incr split_leaves
}
puts "leaf nets split: $split_leaves"
if { $moved > 0 || $split_leaves > 0 } {
    detailed_placement
}
estimate_parasitics -placement

proc refresh_parasitics {} {
    estimate_parasitics -placement
}
clock_network

# free branch of the core tree: each subtree with no gated sink gets the delay of the gate
# and the tree behind it
set balance_scene func_[lindex $timing_corners 0]
set gated_mean [mean_arrival $sinks(gated) $balance_scene core_clk]
set free_roots {}
set pending [list [[$mux(core) findITerm X] getNet]]
while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        if { ![$load isInputSignal] || [[$load getInst] findITerm GCLK] ne "NULL" } {
            continue
        }
        set below [sinks_below $load]
        if { [llength [lmap iterm $below { expr { [is_behind_gate $iterm] ? $iterm : [continue] } }]] == 0 } {
            lappend free_roots $load
        } else {
            lappend pending [[[$load getInst] getFirstOutput] getNet]
        }
    }
}
dict for {net loads} [net_groups $free_roots] {
    set below {}
    foreach load $loads {
        lappend below {*}[sinks_below $load]
    }
    puts -nonewline "free branch at [$net getName], [llength $below] sinks: "
    delay_branch $loads $below $balance_scene core_clk $gated_mean
}

# Gate subtrees: the sinks behind each lane and bank gate against the mean of their domain's
# gated sinks. A subtree that arrives early gets delay cells ahead of its gate; one that stays
# beyond the gate tolerance stops the stage, since later stages would carry the skew to sign-off.
set gates [clock_gates $block]
puts "clock gates: [gate_summary $gates]"
set domain_clock {core core_clk sample smp_clk fabric fab_clk}
set domain_sinks [dict create core $sinks(gated) sample $sinks(sample) fabric $sinks(fabric)]
set unbalanced {}
dict for {inst entry} $gates {
    lassign $entry kind parent lane
    if { $kind eq "root" } {
        continue
    }
    set domain [lindex [register_domains_of [list [$inst findITerm CLK]]] 0]
    set clock [dict get $domain_clock $domain]
    set below [gate_sinks $inst]
    if { [llength $below] == 0 } {
        error "clock gate [$inst getName] clocks no register"
    }
    set target [mean_arrival [dict get $domain_sinks $domain] $balance_scene $clock]
    set mean [mean_arrival $below $balance_scene $clock]
    if { $mean < $target - $gate_tolerance } {
        puts -nonewline "$kind gate [$inst getName]: "
        set mean [delay_branch [list [$inst findITerm CLK]] $below $balance_scene $clock $target]
    }
    set times [lmap iterm $below { arrival $iterm $balance_scene $clock }]
    puts [format "%s gate %s: %d sinks at %.3f to %.3f ns, mean %.3f against the %s mean %.3f" $kind [$inst getName] \
        [llength $below] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $domain $target]
    if { abs($mean - $target) > $gate_tolerance } {
        lappend unbalanced [format "%s (%+.3f ns)" [$inst getName] [expr { $mean - $target }]]
    }
}
if { [llength $unbalanced] > 0 } {
    error "clock gates whose subtrees the tree stage does not balance within $gate_tolerance ns: [join $unbalanced {, }]"
}

# scan clock, balanced to the core tree once the shift mode is in
load_mode shift
set_mode shift
set_propagated_clock [all_clocks]

# Placement buffered the scan clock's ways to the muxes as data, with small cells on long
# wires. They are replaced by a buffer chain to each distant mux, whose first buffer is placed at
# the pin, so that the port's outside driver sees buffer inputs and no long wire. The core mux
# stands by the pin and takes the port directly, as it takes core_clk: a buffer there added
# 0.19 ns to the scan clock's insertion over the core tree's, which the gated tree cannot spare.
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set repeaters {}
set scan_loads {}
set pending [list $scan_net]
while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
            continue
        }
        set inst [$load getInst]
        if { [regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] } {
            lappend repeaters $inst
            lappend pending [[$inst getFirstOutput] getNet]
        } else {
            lappend scan_loads $load
        }
    }
}
foreach load $scan_loads {
    $load disconnect
    $load connect $scan_net
}
foreach inst $repeaters {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set port_box [[lindex [[$block findBTerm $scan_clock_port] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set chain_count 0
foreach load $scan_loads {
    lassign [[$load getInst] getLocation] x y
    set load_x [expr { $x / double($dbu) }]
    set load_y [expr { $y / double($dbu) }]
    set length [expr { abs($load_x - $port_x) + abs($load_y - $port_y) }]
    if { $length <= $scan_direct_reach } {
        puts [format "scan clock to %s: no buffer over %.0f um" [[$load getInst] getName] $length]
        continue
    }
    set stages [expr { max(1, int(ceil($length / $scan_repeater_step))) }]
    set current $load
    for { set stage 0 } { $stage < $stages } { incr stage } {
        set share [expr { double($stage + 1) / $stages }]
        incr chain_count
        set inst [insert_buffer -buffer_cell $scan_repeater_cell -load_pins [sta::db_to_sta_pin $current] \
            -location [list [expr { $load_x + $share * ($port_x - $load_x) }] [expr { $load_y + $share * ($port_y - $load_y) }]] \
            -buffer_name scan_clock_$chain_count -net_name scan_clock_net_$chain_count]
        set current [[sta::sta_to_db_inst $inst] findITerm A]
    }
    puts [format "scan clock to %s: %d buffers over %.0f um" [[$load getInst] getName] $stages $length]
}
puts "scan clock: [llength $repeaters] placement repeaters replaced by $chain_count buffers"

# The chains start at the pin with a buffer each, which left the pin driving the core mux and
# two buffers (46 fF), and the scan clock 0.08 ns later at the core registers than the core
# clock. One buffer at the pin now feeds both chains, whose delay is balanced below anyway.
set chain_heads [lmap load [$scan_net getITerms] {
    expr { [$load isInputSignal] && [string match scan_clock_* [[$load getInst] getName]] ? $load : [continue] }
}]
if { [llength $chain_heads] > 1 } {
    incr chain_count
    insert_buffer -buffer_cell $scan_repeater_cell -load_pins [lmap load $chain_heads { sta::db_to_sta_pin $load }] \
        -location [list $port_x $port_y] -buffer_name scan_clock_$chain_count -net_name scan_clock_net_$chain_count
    puts "scan clock: [llength $chain_heads] chains fed by scan_clock_$chain_count at the pin"
}
estimate_parasitics -placement
balance_scan_branches shift_[lindex $timing_corners 0]
report_clock_groups [list $balance_scene shift_[lindex $timing_corners 0]]

# timing repair against the built tree; port budgets now count from the mean arrival
set ::clock_tree_built 1
foreach {mode file} $mode_sdc {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

set stage_start [clock seconds]
hook repair_options
repair_timing -setup -setup_margin $setup_margin
puts "setup repair: [expr { [clock seconds] - $stage_start }] s"
set stage_start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "hold repair: [expr { [clock seconds] - $stage_start }] s"

set stage_start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement: [expr { [clock seconds] - $stage_start }] s"

# Legalization moves the hold buffers off the places that repair chose, which took up to 11 ps
# of hold at the SRAM data inputs. A second hold pass on the legal placement restores it.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
