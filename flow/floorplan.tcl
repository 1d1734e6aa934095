source flow/settings.tcl
source flow/lane_groups.tcl
source flow/clock_gates.tcl

file mkdir $out_dir

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs($report_corner) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if { $site ne "NULL" } {
        break
    }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_x0 [expr { ceil($core_margin / $site_width) * $site_width }]
set core_y0 [expr { ceil($core_margin / $row_height) * $row_height }]
set core_x1 [expr { $core_x0 + floor(($die_width - $core_x0 - $core_margin) / $site_width) * $site_width }]
set core_y1 [expr { $core_y0 + floor(($die_height - $core_y0 - $core_margin) / $row_height) * $row_height }]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $site_name

# tracks on the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# macros by role
array set macro {}
foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
        continue
    }
    if { ![regexp {(cap_mem[0-3]|uw_mem|hyp_mem|peak_mem[01]|hist_mem[0-2])} [$inst getName] -> role] } {
        error "macro [$inst getName] has no place in the floorplan"
    }
    if { [info exists macro($role)] } {
        error "two macros for $role: [$macro($role) getName] and [$inst getName]"
    }
    set macro($role) $inst
}
foreach role [concat $capture_order $north_row_order $history_order] {
    if { ![info exists macro($role)] } {
        error "no macro found for $role"
    }
}

proc macro_size { inst } {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc snap { value origin step direction } {
    set steps [expr { ($value - $origin) / $step }]
    set steps [expr { $direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6) }]
    return [expr { $origin + $steps * $step }]
}

proc put_macro { inst x y orientation } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# capture cluster, south-west: pins face the shared channel
lassign [macro_size $macro(cap_mem0)] cap_width cap_height
set upper_y [snap [expr { $core_y0 + $cap_height + $capture_channel }] $core_y0 $row_height up]
set east_x [snap [expr { $core_x0 + $cap_width + $capture_gap }] $core_x0 $site_width up]
put_macro $macro(cap_mem0) $core_x0 $core_y0 MX
put_macro $macro(cap_mem1) $east_x $core_y0 MX
put_macro $macro(cap_mem2) $core_x0 $upper_y R0
put_macro $macro(cap_mem3) $east_x $upper_y R0
set capture_top [expr { $upper_y + $cap_height }]

# north row, flush with the core's north-east corner, pins south
set x $core_x1
set north_bottom $core_y1
foreach role [lreverse $north_row_order] {
    lassign [macro_size $macro($role)] width height
    set x [snap [expr { $x - $width }] $core_x0 $site_width down]
    set y [snap [expr { $core_y1 - $height }] $core_y0 $row_height down]
    put_macro $macro($role) $x $y R0
    set north_bottom [expr { min($north_bottom, $y) }]
    set x [expr { $x - $north_row_gap }]
}
set strip_bottom [expr { $north_bottom - $north_strip }]

# history stack on the east edge under the strip, pins south
lassign [macro_size $macro(hist_mem0)] hist_width hist_height
set hist_x [snap [expr { $core_x1 - $hist_width }] $core_x0 $site_width down]
set top $strip_bottom
set history_channels {}
foreach role $history_order {
    set y [snap [expr { $top - $hist_height }] $core_y0 $row_height down]
    put_macro $macro($role) $hist_x $y R0
    lappend history_channels [snap [expr { $y - $history_channel + $macro_halo }] $core_y0 $row_height up] \
        [snap [expr { $y - $macro_halo }] $core_y0 $row_height down]
    set top [expr { $y - $history_channel }]
}

# keep-outs: a halo and a placement blockage round each macro, and no rows under either
foreach role [array names macro] {
    set inst $macro($role)
    set halo [expr { round($macro_halo * $dbu) }]
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# lane fences between the capture cluster and the north strip
set lane_of_inst {}
foreach inst [$block getInsts] {
    if { [regexp $lane_pattern [string map {\\ {}} [$inst getName]] -> lane] } {
        dict set lane_of_inst $inst $lane
    }
}
if { [dict size $lane_of_inst] == 0 } {
    error "no instance matches the lane pattern $lane_pattern"
}
if { $lane_count == 0 } {
    set lane_count [expr { [tcl::mathfunc::max {*}[dict values $lane_of_inst]] + 1 }]
}
set columns [expr { $lane_count <= 8 ? 4 : 5 }]
set trunk_after [expr { $columns / 2 - 1 }]
set lanes_x0 [expr { $core_x0 + $lane_margin }]
set lanes_x1 [expr { $hist_x - $macro_halo }]
set lanes_y0 [expr { $capture_top + $macro_halo }]
set lanes_y1 $strip_bottom

# fences of the derived size from the band's south-west corner; channels round up to the grid
set lane_gap [expr { ceil($lane_channel / $site_width - 1e-6) * $site_width }]
set trunk_gap [expr { ceil($lane_trunk_channel / $site_width - 1e-6) * $site_width }]
set row_gap [expr { ceil($lane_channel / $row_height - 1e-6) * $row_height }]
set fences_x0 [snap $lanes_x0 $core_x0 $site_width up]
set fences_y0 [snap $lanes_y0 $core_y0 $row_height up]
set fences_x1 [expr { $fences_x0 + $columns * $lane_width + ($columns - 2) * $lane_gap + $trunk_gap }]
set fences_y1 [expr { $fences_y0 + $lane_rows * $lane_height + ($lane_rows - 1) * $row_gap }]
if { $fences_x1 > $lanes_x1 + 1e-3 || $fences_y1 > $lanes_y1 + 1e-3 } {
    error [format "lane fences of %.2f x %.2f um need a band of %.2f x %.2f um, the outline leaves %.2f x %.2f" \
        $lane_width $lane_height [expr { $fences_x1 - $lanes_x0 }] [expr { $fences_y1 - $lanes_y0 }] \
        [expr { $lanes_x1 - $lanes_x0 }] [expr { $lanes_y1 - $lanes_y0 }]]
}
set groups {}
set lane_centre {}
for { set lane 0 } { $lane < $lane_count } { incr lane } {
    set column [expr { $lane % $columns }]
    set row [expr { $lane / $columns }]
    set x0 [expr { $fences_x0 + $column * ($lane_width + $lane_gap) }]
    if { $column > $trunk_after } {
        set x0 [expr { $x0 + $trunk_gap - $lane_gap }]
    }
    set y0 [expr { $fences_y0 + $row * ($lane_height + $row_gap) }]
    set x0 [snap $x0 $core_x0 $site_width up]
    set y0 [snap $y0 $core_y0 $row_height up]
    set x1 [snap [expr { $x0 + $lane_width }] $core_x0 $site_width down]
    set y1 [snap [expr { $y0 + $lane_height }] $core_y0 $row_height down]
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
        [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    dict set groups lane$lane [odb::dbGroup_create $region lane$lane]
    dict set lane_centre $lane [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
    puts [format "lane%d fence %.2f %.2f %.2f %.2f" $lane $x0 $y0 $x1 $y1]
}

dict for {inst lane} $lane_of_inst {
    if { $lane >= $lane_count } {
        error "[$inst getName] belongs to lane $lane, beyond LANES = $lane_count"
    }
    [dict get $groups lane$lane] addInst $inst
}
set seeded [dict size $lane_of_inst]

# history fences: each filter's datapath in the pin channel of its memory
# The fences are exclusive, so the scheduler, configuration and report logic that the placer
# pulled into the channels stays out, and a filter's registers cannot drift to the far side of
# its neighbour memory, where their wires detour round the macro.
foreach role $history_order {y0 y1} $history_channels {
    regexp {([0-9]+)$} $role -> filter
    set region [odb::dbRegion_create $block history$filter]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr { round($hist_x * $dbu) }] [expr { round($y0 * $dbu) }] \
        [expr { round($core_x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    dict set groups history$filter [odb::dbGroup_create $region history$filter]
    puts [format "history%d fence %.2f %.2f %.2f %.2f" $filter $hist_x $y0 $core_x1 $y1]
}
foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict for {filter pattern} $history_filters {
        if { [regexp $pattern $name] } {
            [dict get $groups history$filter] addInst $inst
            incr seeded
            break
        }
    }
}

set filters [lmap filter [dict keys $history_filters] { string cat history $filter }]
set cones [assign_filter_cones $groups $filters fanout]
incr cones [assign_filter_cones $groups $filters fanin]

# The spread by neighbours would label shared history control by the first filter that it meets
# and send it through that filter's fence, so it serves the lanes alone.
set lanes [dict filter $groups key lane*]
set joined [assign_lane_cells $block $lanes $lane_spread_fanout]
puts "lane and history groups: $seeded cells by name, $cones in filter cones, $joined more in lanes by connection"
dict for {name group} $groups {
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    puts [format "%s fill %.1f%% with %d cells" $name [expr { 100.0 * $area / ([$box dx] * double([$box dy])) }] \
        [llength [$group getInsts]]]
}

# pins
proc port_bits { block base } {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if { $name eq $base } {
            lappend bits [list -1 $name]
        } elseif { [string first "$base\[" $name] == 0 && [regexp {^[^\[]+\[([0-9]+)\]$} $name -> index] } {
            lappend bits [list $index $name]
        }
    }
    if { [llength $bits] == 0 } {
        error "no port $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

array set placed_port {}
foreach {edge layer size origin groups} [list \
        south $pin_layer_south $pin_size_south 0.0 $pin_groups_south \
        west $pin_layer_west $pin_size_west [expr { $die_height / 2.0 }] $pin_groups_west] {
    set limit 0
    foreach {group offset pitch ports} $groups {
        set start [expr { $origin + $offset }]
        if { $start < $limit } {
            error "pin group $group starts at $start, before the group ahead of it ends at $limit"
        }
        set position $start
        foreach base $ports {
            foreach name [port_bits $block $base] {
                if { $edge eq "south" } {
                    set location [list [snap $position 0 $track_pitch_x down] [expr { [lindex $size 1] / 2.0 }]]
                } else {
                    set location [list [expr { [lindex $size 0] / 2.0 }] [snap $position 0 $track_pitch_y down]]
                }
                place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
                set placed_port($name) $group
                set position [expr { $position + $pitch }]
            }
        }
        set limit $position
        puts [format "%s pins %-7s %8.2f to %8.2f" $edge $group $start [expr { $position - $pitch }]]
    }
}
foreach bterm [$block getBTerms] {
    if { ![info exists placed_port([$bterm getName])] && [$bterm getSigType] eq "SIGNAL" } {
        error "port [$bterm getName] has no pin group"
    }
}

# clock roots: each mux by its clock pin
proc put_cell { inst x y } {
    global core_x0 core_y0 site_width row_height dbu
    set x [snap $x $core_x0 $site_width down]
    set y [snap $y $core_y0 $row_height down]
    set row [expr { round(($y - $core_y0) / $row_height) }]
    $inst setOrient [expr { $row % 2 ? "MX" : "R0" }]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus FIRM
}

set clock_inset 10.0
foreach port {core_clk smp_clk fab_clk} {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr { [$pin_box xMin] / double($dbu) }]
    set pin_y [expr { [$pin_box yMin] / double($dbu) }]
    foreach iterm [[$bterm getNet] getITerms] {
        if { [[$iterm getMTerm] getName] ne "A0" } {
            continue
        }
        set mux [$iterm getInst]
        if { $pin_x < $core_x0 } {
            put_cell $mux [expr { $core_x0 + $clock_inset }] $pin_y
        } else {
            put_cell $mux $pin_x [expr { $core_y0 + $clock_inset }]
        }
        puts "clock mux [$mux getName] placed by $port"
    }
}

# Clock gates: the core root gate in the trunk channel, and each lane's gate beside it at the
# height of its lane, so that the whole way from the channel into the lane lies behind the lane's
# gate and stops with it. A gate at the fence centre put six tree levels between the two gates and
# brought the scan clock's insertion to 2.88 ns. Lane gates leave their lane's group, since a
# member of a group is kept inside the fence. Bank gates are left to the placer, beside their
# registers.
set trunk_x [expr { $fences_x0 + ($trunk_after + 1) * ($lane_width + $lane_gap) - $lane_gap + $trunk_gap / 2.0 }]
set gates [clock_gates $block]
dict for {inst entry} $gates {
    lassign $entry kind parent lane
    switch $kind {
        root {
            put_cell $inst $trunk_x [expr { ($fences_y0 + $fences_y1) / 2.0 }]
            puts "root gate [$inst getName] placed in the trunk channel"
        }
        lane {
            if { ![dict exists $lane_centre $lane] } {
                error "clock gate [$inst getName] belongs to lane $lane, which has no fence"
            }
            set group [$inst getGroup]
            if { $group ne "NULL" } {
                $group removeInst $inst
            }
            set column [expr { $lane % $columns }]
            set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
            set x [expr { $trunk_x + ($column - $columns / 2.0) * ($width + $site_width) }]
            put_cell $inst $x [lindex [dict get $lane_centre $lane] 1]
            puts [format "lane gate %s placed in the trunk channel at (%.2f, %.2f)" [$inst getName] $x \
                [lindex [dict get $lane_centre $lane] 1]]
        }
    }
}
puts "clock gates: [gate_summary $gates]"

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
    } else {
        set cell_area [expr { $cell_area + $area }]
    }
}
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $cell_area $macro_area \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
