source flow/scan_trace.tcl
source flow/clock_gates.tcl

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# mix of every cluster
set spare_mix {
    sg13g2_dfrbp_1 flop 3
    sg13g2_nand2_1 nand 3
    sg13g2_nor2_1  nor  3
    sg13g2_a21oi_1 aoi  1
    sg13g2_o21ai_1 oai  1
    sg13g2_mux2_1  mux  1
    sg13g2_xnor2_1 xnor 2
    sg13g2_inv_2   inv  2
    sg13g2_buf_2   buf  1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8

# The clusters are planned to reach a little less than 200 um, because detailed placement still
# moves them. The samples lie on the floorplan check's grid.
set spare_reach 200.0
set spare_plan_reach 190.0
set spare_placed_reach 192.0
set spare_sample_step 10.0
set spare_gap 5.0

# units whose own cells mark their region, and the clock of the region's spare flops
set spare_units {
    scheduler  {u_scheduler}               core
    history    {u_history}                 core
    peak_merge {u_peak_merge}              core
    capture    {u_capture}                 sample
    ahb_config {u_ahb_slave u_config_regs} fabric
}
set spare_unit_reach 50.0
set spare_unit_cells 8
set spare_register_reach 60.0

proc spare_um { value } {
    return [expr { $value / double($::spare_dbu) }]
}

proc spare_place { inst } {
    set box [$inst getBBox]
    return [list [spare_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [spare_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc spare_center { box } {
    lassign $box x0 y0 x1 y1
    return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

# standard-cell area: the segments of each row
set spare_row_height 0.0
set spare_site_width 0.0
set area_x0 1e9
set area_y0 1e9
set area_x1 -1e9
set area_y1 -1e9
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set spare_row_height [spare_um [$box dy]]
    set spare_site_width [spare_um [[$row getSite] getWidth]]
    set area_x0 [expr { min($area_x0, [spare_um [$box xMin]]) }]
    set area_y0 [expr { min($area_y0, [spare_um [$box yMin]]) }]
    set area_x1 [expr { max($area_x1, [spare_um [$box xMax]]) }]
    set area_y1 [expr { max($area_y1, [spare_um [$box yMax]]) }]
}
set spare_row_count [expr { int(round(($area_y1 - $area_y0) / $spare_row_height)) }]
array set spare_segments {}
for { set index 0 } { $index < $spare_row_count } { incr index } {
    set spare_segments($index) {}
}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set index [expr { int(round(([spare_um [$box yMin]] - $area_y0) / $spare_row_height)) }]
    lappend spare_segments($index) [list [spare_um [$box xMin]] [spare_um [$box xMax]] [$row getOrient]]
}

proc spare_row_y { index } {
    return [expr { $::area_y0 + $index * $::spare_row_height }]
}

proc spare_in_rows { x y } {
    set index [expr { int(floor(($y - $::area_y0) / $::spare_row_height)) }]
    if { $index < 0 || $index >= $::spare_row_count } {
        return 0
    }
    foreach segment $::spare_segments($index) {
        if { $x >= [lindex $segment 0] && $x <= [lindex $segment 1] } {
            return 1
        }
    }
    return 0
}

# samples of the area, binned by the reach for the searches around a point
set spare_samples {}
set spare_bin $spare_reach
array set sample_bins {}
for { set y [expr { $area_y0 + $spare_sample_step / 2 }] } { $y < $area_y1 } { set y [expr { $y + $spare_sample_step }] } {
    for { set x [expr { $area_x0 + $spare_sample_step / 2 }] } { $x < $area_x1 } { set x [expr { $x + $spare_sample_step }] } {
        if { [spare_in_rows $x $y] } {
            lappend sample_bins([expr { int(floor($x / $spare_bin)) }],[expr { int(floor($y / $spare_bin)) }]) \
                [llength $spare_samples]
            lappend spare_samples [list $x $y]
        }
    }
}

proc spare_reached { x y reach } {
    global sample_bins spare_samples spare_bin
    set column [expr { int(floor($x / $spare_bin)) }]
    set row [expr { int(floor($y / $spare_bin)) }]
    set found {}
    for { set i [expr { $column - 1 }] } { $i <= $column + 1 } { incr i } {
        for { set j [expr { $row - 1 }] } { $j <= $row + 1 } { incr j } {
            if { ![info exists sample_bins($i,$j)] } {
                continue
            }
            foreach index $sample_bins($i,$j) {
                lassign [lindex $spare_samples $index] sample_x sample_y
                if { hypot($sample_x - $x, $sample_y - $y) <= $reach } {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

proc spare_coverage { points reach } {
    set covered [lrepeat [llength $::spare_samples] 0]
    foreach point $points {
        foreach index [spare_reached {*}$point $reach] {
            lset covered $index [expr { [lindex $covered $index] + 1 }]
        }
    }
    return $covered
}

# Each sample left uncovered gets a point of its own, on the sample within reach of it that
# covers most of the others.
proc spare_patch { points reach } {
    set covered [spare_coverage $points $reach]
    set added {}
    set next 0
    while { [set next [lsearch -start $next -exact $covered 0]] >= 0 } {
        set best ""
        set best_count -1
        foreach candidate [spare_reached {*}[lindex $::spare_samples $next] $reach] {
            set count 0
            foreach index [spare_reached {*}[lindex $::spare_samples $candidate] $reach] {
                if { [lindex $covered $index] == 0 } {
                    incr count
                }
            }
            if { $count > $best_count } {
                set best $candidate
                set best_count $count
            }
        }
        set point [lindex $::spare_samples $best]
        lappend added $point
        foreach index [spare_reached {*}$point $reach] {
            lset covered $index 1
        }
    }
    return $added
}

# points whose samples the others cover too, dropped from the smallest share up
proc spare_prune { points reach } {
    set covered [spare_coverage $points $reach]
    set shares {}
    foreach point $points {
        set reached [spare_reached {*}$point $reach]
        lappend shares [list [llength $reached] $point $reached]
    }
    set kept {}
    foreach share [lsort -integer -index 0 $shares] {
        lassign $share - point reached
        set needed 0
        foreach index $reached {
            if { [lindex $covered $index] < 2 } {
                set needed 1
                break
            }
        }
        if { $needed } {
            lappend kept $point
        } else {
            foreach index $reached {
                lset covered $index [expr { [lindex $covered $index] - 1 }]
            }
        }
    }
    return $kept
}

# lane fences, and the group that a cell inside each must join
set spare_fences {}
foreach region [$spare_block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend spare_fences [list [$region getName] [spare_um [$box xMin]] [spare_um [$box yMin]] \
        [spare_um [$box xMax]] [spare_um [$box yMax]] [lindex [$region getGroups] 0]]
}

proc spare_fence_at { x y } {
    foreach fence $::spare_fences {
        lassign $fence name x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
            return $fence
        }
    }
    return ""
}

# cells of a cluster, and the ties for their inputs: reset pins high, all others low
set spare_cells {}
set low_inputs 0
set high_inputs 0
foreach {master_name kind count} $spare_mix {
    set master [$spare_db findMaster $master_name]
    if { $master eq "NULL" } {
        error "no master $master_name for the spare cells"
    }
    for { set index 0 } { $index < $count } { incr index } {
        lappend spare_cells [list [spare_um [$master getWidth]] $master_name $kind$index]
    }
    foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK" } {
            continue
        }
        if { [$mterm getName] eq "RESET_B" } {
            incr high_inputs $count
        } else {
            incr low_inputs $count
        }
    }
}
foreach {master_name kind inputs} [list $spare_tie_low tielo $low_inputs $spare_tie_high tiehi $high_inputs] {
    set master [$spare_db findMaster $master_name]
    for { set index 0 } { $index < ceil($inputs / double($spare_tie_fanout)) } { incr index } {
        lappend spare_cells [list [spare_um [$master getWidth]] $master_name $kind$index]
    }
}

# Shapes of a cluster: four rows where there is room, and narrower ones for the slivers of rows
# beside the macros. The cells go widest first onto the shortest row.
set spare_shapes {}
foreach rows [list 4 8 [llength $spare_cells]] {
    set row_cells [lrepeat $rows {}]
    set row_widths [lrepeat $rows 0.0]
    foreach cell [lsort -real -decreasing -index 0 $spare_cells] {
        set shortest 0
        for { set row 1 } { $row < $rows } { incr row } {
            if { [lindex $row_widths $row] < [lindex $row_widths $shortest] } {
                set shortest $row
            }
        }
        lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
        lset row_widths $shortest [expr { [lindex $row_widths $shortest] + [lindex $cell 0] }]
    }
    set width [expr { ceil([tcl::mathfunc::max {*}$row_widths] / $spare_site_width - 1e-6) * $spare_site_width }]

    # the cluster's centre is the mean of its cells' centres, as the floorplan check takes it
    set sum_x 0.0
    set sum_y 0.0
    for { set row 0 } { $row < $rows } { incr row } {
        set x 0.0
        foreach cell [lindex $row_cells $row] {
            set sum_x [expr { $sum_x + $x + [lindex $cell 0] / 2 }]
            set sum_y [expr { $sum_y + ($row + 0.5) * $spare_row_height }]
            set x [expr { $x + [lindex $cell 0] }]
        }
    }
    set cells [llength $spare_cells]
    lappend spare_shapes [list $rows $width $row_cells [expr { $sum_x / $cells }] [expr { $sum_y / $cells }]]
}
set spare_shape_penalty 20.0

# a free box of a shape on whole rows near the anchor, inside one fence or outside all
set spare_boxes {}
proc spare_fit_shape { ax ay rows width } {
    global spare_row_height spare_site_width spare_row_count spare_segments spare_boxes spare_gap spare_fences
    set height [expr { $rows * $spare_row_height }]
    set best ""
    set best_distance 1e9
    set centre [expr { int(round(($ay - $height / 2 - $::area_y0) / $spare_row_height)) }]
    set span [expr { int(300.0 / $spare_row_height) }]
    for { set first [expr { max(0, $centre - $span) }] } \
            { $first <= min($spare_row_count - $rows, $centre + $span) } { incr first } {
        set y0 [spare_row_y $first]
        set y1 [expr { $y0 + $height }]
        if { abs(($y0 + $y1) / 2 - $ay) >= $best_distance } {
            continue
        }

        # x intervals that every row of the box covers
        set rows_free [list [list -1e9 1e9]]
        for { set row $first } { $row < $first + $rows } { incr row } {
            set next {}
            foreach interval $rows_free {
                foreach segment $spare_segments($row) {
                    set low [expr { max([lindex $interval 0], [lindex $segment 0]) }]
                    set high [expr { min([lindex $interval 1], [lindex $segment 1]) }]
                    if { $high - $low >= $width } {
                        lappend next [list $low $high]
                    }
                }
            }
            set rows_free $next
        }

        # outside every fence that the rows cross, or inside one of them
        set intervals $rows_free
        foreach fence $spare_fences {
            lassign $fence - fence_x0 fence_y0 fence_x1 fence_y1
            if { $y1 <= $fence_y0 || $y0 >= $fence_y1 } {
                continue
            }
            set cut {}
            foreach interval $intervals {
                lassign $interval low high
                if { min($high, $fence_x0) - $low >= $width } {
                    lappend cut [list $low [expr { min($high, $fence_x0) }]]
                }
                if { $high - max($low, $fence_x1) >= $width } {
                    lappend cut [list [expr { max($low, $fence_x1) }] $high]
                }
            }
            set intervals $cut
        }
        foreach fence $spare_fences {
            lassign $fence - fence_x0 fence_y0 fence_x1 fence_y1
            if { $y0 < $fence_y0 || $y1 > $fence_y1 } {
                continue
            }
            foreach interval $rows_free {
                set low [expr { max([lindex $interval 0], $fence_x0) }]
                set high [expr { min([lindex $interval 1], $fence_x1) }]
                if { $high - $low >= $width } {
                    lappend intervals [list $low $high]
                }
            }
        }

        foreach interval $intervals {
            lassign $interval low high
            set x0 [expr { min(max($ax - $width / 2, $low), $high - $width) }]
            set x0 [expr { $low + ceil(($x0 - $low) / $spare_site_width - 1e-6) * $spare_site_width }]
            if { $x0 + $width > $high + 1e-6 } {
                continue
            }
            set x1 [expr { $x0 + $width }]
            set distance [expr { hypot(($x0 + $x1) / 2 - $ax, ($y0 + $y1) / 2 - $ay) }]
            if { $distance >= $best_distance } {
                continue
            }
            set clear 1
            foreach other $spare_boxes {
                lassign $other other_x0 other_y0 other_x1 other_y1
                if { $x0 < $other_x1 + $spare_gap && $other_x0 < $x1 + $spare_gap
                        && $y0 < $other_y1 + $spare_gap && $other_y0 < $y1 + $spare_gap } {
                    set clear 0
                    break
                }
            }
            if { $clear } {
                set best [list [list $x0 $y0 $x1 $y1] $first]
                set best_distance $distance
            }
        }
    }
    return [list $best_distance {*}$best]
}

# clusters: name, box, first row, shape, clock domain if the region decides it
set spare_clusters {}
proc spare_add { anchor domain } {
    global spare_clusters spare_shapes spare_shape_penalty spare_boxes
    lassign $anchor ax ay
    set best ""
    set best_score 1e9
    for { set shape 0 } { $shape < [llength $spare_shapes] } { incr shape } {
        lassign [lindex $spare_shapes $shape] rows width
        lassign [spare_fit_shape $ax $ay $rows $width] distance box first
        if { $box eq "" } {
            continue
        }
        set score [expr { $distance + ($shape > 0 ? $spare_shape_penalty : 0.0) }]
        if { $score < $best_score } {
            set best [list $box $first $shape]
            set best_score $score
        }
    }
    if { $best eq "" } {
        error [format "no room for a spare cluster near (%.1f, %.1f) um" $ax $ay]
    }
    lappend spare_boxes [lindex $best 0]
    lappend spare_clusters [list [format %02d [llength $spare_clusters]] {*}$best $domain]
}

proc spare_cluster_center { cluster } {
    lassign $cluster name box first shape
    lassign [lindex $::spare_shapes $shape] rows width row_cells offset_x offset_y
    return [list [expr { [lindex $box 0] + $offset_x }] [expr { [lindex $box 1] + $offset_y }]]
}

proc spare_centres {} {
    return [lmap cluster $::spare_clusters { spare_cluster_center $cluster }]
}

# anchors: a triangular grid over the area, each point moved to the nearest sample of those
# closer to it than to any other point, then the gaps filled and the redundant points dropped
set pitch_x [expr { sqrt(3.0) * $spare_plan_reach }]
set pitch_y [expr { 1.5 * $spare_plan_reach }]
set grid_columns [expr { int(ceil(($area_x1 - $area_x0) / $pitch_x)) }]
set grid_rows [expr { int(ceil(($area_y1 - $area_y0) / $pitch_y)) }]
set pitch_x [expr { ($area_x1 - $area_x0) / $grid_columns }]
set pitch_y [expr { ($area_y1 - $area_y0) / $grid_rows }]
array set nearest {}
foreach sample $spare_samples {
    lassign $sample x y
    set row [expr { int(floor(($y - $area_y0) / $pitch_y)) }]
    set best ""
    set best_distance 1e9
    for { set grid_row [expr { $row - 1 }] } { $grid_row <= $row + 1 } { incr grid_row } {
        if { $grid_row < 0 || $grid_row >= $grid_rows } {
            continue
        }
        set shift [expr { $grid_row % 2 ? 0.75 : 0.25 }]
        set grid_y [expr { $area_y0 + ($grid_row + 0.5) * $pitch_y }]
        set column [expr { int(round(($x - $area_x0) / $pitch_x - $shift)) }]
        for { set grid_column [expr { $column - 1 }] } { $grid_column <= $column + 1 } { incr grid_column } {
            set grid_x [expr { $area_x0 + ($grid_column + $shift) * $pitch_x }]
            if { $grid_x < $area_x0 - $pitch_x / 2 || $grid_x > $area_x1 + $pitch_x / 2 } {
                continue
            }
            set distance [expr { hypot($x - $grid_x, $y - $grid_y) }]
            if { $distance < $best_distance } {
                set best $grid_row,$grid_column
                set best_distance $distance
            }
        }
    }
    if { ![info exists nearest($best)] || $best_distance < [lindex $nearest($best) 0] } {
        set nearest($best) [list $best_distance $x $y]
    }
}
set anchors {}
foreach key [lsort -dictionary [array names nearest]] {
    lappend anchors [lrange $nearest($key) 1 2]
}
lappend anchors {*}[spare_patch $anchors $spare_plan_reach]
set anchors [spare_prune $anchors $spare_plan_reach]
foreach anchor $anchors {
    spare_add $anchor ""
}

# the same reach from the clusters on their rows
set patched 0
for { set round 0 } { $round < 5 } { incr round } {
    set gaps [spare_patch [spare_centres] $spare_placed_reach]
    if { [llength $gaps] == 0 } {
        break
    }
    foreach anchor $gaps {
        spare_add $anchor ""
        incr patched
    }
}
if { [llength $gaps] > 0 } {
    error "spare clusters leave [llength $gaps] gaps in the standard-cell area"
}

# registers and their clock domains, binned for the searches around a point
set register_domain [register_domains $spare_block $scan_masters $clock_roots]
set spare_register_bin [expr { max($spare_register_reach, $spare_unit_reach) }]
array set register_bins {}
dict for {inst entry} $register_domain {
    lassign $entry domain inverted
    lassign [spare_place $inst] x y
    lappend register_bins([expr { int($x / $spare_register_bin) }],[expr { int($y / $spare_register_bin) }]) \
        [list $x $y $domain]
}

# Spare flops take their domain's clock by rule: the core root gate's output, and the root mux's
# output in the other domains. A lane's or a bank's gate would stop them with its registers.
array set clock_net {}
set spare_gates [clock_gates $spare_block]
dict for {inst entry} $spare_gates {
    if { [lindex $entry 0] eq "root" } {
        set clock_net(core) [[$inst findITerm GCLK] getNet]
    }
}
foreach {domain port} $clock_roots {
    if { $domain eq "core" } {
        continue
    }
    foreach iterm [[[$spare_block findBTerm $port] getNet] getITerms] {
        if { [[$iterm getMTerm] getName] eq "A0" } {
            set clock_net($domain) [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
foreach {domain port} $clock_roots {
    if { ![info exists clock_net($domain)] } {
        error "no root clock net of the $domain domain for the spare flops"
    }
    puts "spare flops of the $domain domain on [$clock_net($domain) getName]"
}

proc spare_near { table x y reach } {
    upvar $table bins
    set bin $::spare_register_bin
    set found {}
    set column [expr { int($x / $bin) }]
    set row [expr { int($y / $bin) }]
    for { set i [expr { $column - 1 }] } { $i <= $column + 1 } { incr i } {
        for { set j [expr { $row - 1 }] } { $j <= $row + 1 } { incr j } {
            if { ![info exists bins($i,$j)] } {
                continue
            }
            foreach item $bins($i,$j) {
                if { hypot([lindex $item 0] - $x, [lindex $item 1] - $y) <= $reach } {
                    lappend found $item
                }
            }
        }
    }
    return $found
}

# the units' cells, by the unit's name in front of theirs
array set unit_registers {}
foreach {unit prefixes domain} $spare_units {
    array set unit_bins_$unit {}
}
foreach inst [$spare_block getInsts] {
    set name [plain_name $inst]
    foreach {unit prefixes domain} $spare_units {
        foreach prefix $prefixes {
            if { [string first "$prefix." $name] != 0 } {
                continue
            }
            lassign [spare_place $inst] x y
            lappend unit_bins_${unit}([expr { int($x / $spare_register_bin) }],[expr { int($y / $spare_register_bin) }]) \
                [list $x $y]
            if { [dict exists $register_domain $inst] && [lindex [dict get $register_domain $inst] 0] eq $domain } {
                lappend unit_registers($unit) [list $x $y]
            }
        }
    }
}

# Flops take the clock of most registers around their cluster, unless its region decides.
proc spare_domain { cluster } {
    lassign $cluster name box first shape forced
    if { $forced ne "" } {
        return $forced
    }
    lassign [spare_cluster_center $cluster] x y
    array set votes {core 0}
    foreach item [spare_near ::register_bins $x $y $::spare_register_reach] {
        incr votes([lindex $item 2])
    }
    set domain core
    foreach candidate [array names votes] {
        if { $votes($candidate) > $votes($domain) } {
            set domain $candidate
        }
    }
    return $domain
}

# A cluster serves a unit when enough of the unit's cells lie around it. Clusters of the grid
# need twice the floorplan check's count, since placement still moves the cells.
proc spare_serves { unit cluster least } {
    lassign [spare_cluster_center $cluster] x y
    return [expr { [llength [spare_near ::unit_bins_$unit $x $y $::spare_unit_reach]] >= $least }]
}

proc spare_densest { points } {
    set bin $::spare_unit_reach
    array set count {}
    foreach point $points {
        lappend count([expr { int([lindex $point 0] / $bin) }],[expr { int([lindex $point 1] / $bin) }]) $point
    }
    set best ""
    foreach key [lsort [array names count]] {
        if { $best eq "" || [llength $count($key)] > [llength $count($best)] } {
            set best $key
        }
    }
    set x 0.0
    set y 0.0
    foreach point $count($best) {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
    }
    return [list [expr { $x / [llength $count($best)] }] [expr { $y / [llength $count($best)] }]]
}

# a cluster in every lane fence, and in every unit's region on the unit's own clock
set region_added 0
foreach fence $spare_fences {
    lassign $fence name fence_x0 fence_y0 fence_x1 fence_y1
    set inside 0
    foreach cluster $spare_clusters {
        lassign [lindex $cluster 1] x0 y0 x1 y1
        if { $x0 >= $fence_x0 && $x1 <= $fence_x1 && $y0 >= $fence_y0 && $y1 <= $fence_y1 } {
            set inside 1
        }
    }
    if { !$inside } {
        spare_add [list [expr { ($fence_x0 + $fence_x1) / 2 }] [expr { ($fence_y0 + $fence_y1) / 2 }]] ""
        incr region_added
    }
}
foreach {unit prefixes domain} $spare_units {
    set served 0
    foreach cluster $spare_clusters {
        if { [spare_serves $unit $cluster [expr { 2 * $spare_unit_cells }]] && [spare_domain $cluster] eq $domain } {
            set served 1
        }
    }
    if { !$served } {
        if { ![info exists unit_registers($unit)] } {
            error "no register of $unit on the $domain clock to put its spare cluster by"
        }
        spare_add [spare_densest $unit_registers($unit)] $domain
        incr region_added
    }
}

# cells, ties and clocks
set created 0
set spare_area 0.0
array set by_kind {}
array set by_domain {}
foreach cluster $spare_clusters {
    lassign $cluster name box first shape
    lassign $box x0 y0 x1 y1
    set domain [spare_domain $cluster]
    set fence [spare_fence_at {*}[spare_center $box]]
    set cluster_insts {}
    set low_pins {}
    set high_pins {}
    set ties {}
    set row_cells [lindex $spare_shapes $shape 2]
    for { set row 0 } { $row < [llength $row_cells] } { incr row } {
        set y [spare_row_y [expr { $first + $row }]]
        set orient R0
        foreach segment $spare_segments([expr { $first + $row }]) {
            if { $x0 >= [lindex $segment 0] && $x0 < [lindex $segment 1] } {
                set orient [lindex $segment 2]
            }
        }
        set x $x0
        foreach cell [lindex $row_cells $row] {
            lassign $cell width master_name kind
            set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master_name] spare_${name}_$kind]
            $inst setOrient $orient
            $inst setLocation [expr { round($x * $spare_dbu) }] [expr { round($y * $spare_dbu) }]
            $inst setPlacementStatus PLACED
            set x [expr { $x + $width }]
            lappend cluster_insts $inst
            incr created
            set spare_area [expr { $spare_area + $width * $spare_row_height }]
            regsub {[0-9]+$} $kind {} kind_name
            incr by_kind($kind_name)
            if { [string match tie* $kind] } {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
                    continue
                }
                switch [$mterm getName] {
                    CLK { $iterm connect $clock_net($domain) }
                    RESET_B { lappend high_pins $iterm }
                    default { lappend low_pins $iterm }
                }
            }
            if { $kind_name eq "flop" } {
                incr by_domain($domain)
            }
        }
    }

    # each tie drives at most the library's fanout limit
    foreach {pins master_name} [list $low_pins $spare_tie_low $high_pins $spare_tie_high] {
        set drivers [lmap inst $ties { expr { [[$inst getMaster] getName] eq $master_name ? $inst : [continue] } }]
        for { set index 0 } { $index < [llength $pins] } { incr index } {
            set driver [lindex $drivers [expr { $index / $spare_tie_fanout }]]
            set output [lindex [lmap iterm [$driver getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
            set net [$output getNet]
            if { $net eq "NULL" } {
                set net [odb::dbNet_create $spare_block [$driver getName]_net]
                $output connect $net
            }
            [lindex $pins $index] connect $net
        }
    }

    # Flops stay free until the clock tree is built, because the tree builder takes no sink that
    # is dont_touch.
    foreach inst $cluster_insts {
        if { [$inst findITerm CLK] eq "NULL" } {
            $inst setDoNotTouch 1
        }
    }
    foreach inst $ties {
        [[$inst getFirstOutput] getNet] setDoNotTouch 1
    }

    if { $fence ne "" } {
        foreach inst $cluster_insts {
            [lindex $fence 5] addInst $inst
        }
    }
    puts [format "spare cluster %s at (%.1f, %.1f) um, %d rows, flops on %s%s" $name {*}[spare_cluster_center $cluster] \
        [llength $row_cells] $domain [expr { $fence eq "" ? "" : ", [lindex $fence 0]" }]]
}

add_global_connection -net $power_net -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
global_connect

set cell_area 0.0
foreach inst [$spare_block getInsts] {
    if { ![$inst isBlock] } {
        set master [$inst getMaster]
        set cell_area [expr { $cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]] }]
    }
}
puts [format "spare cells: %d clusters (%d planned, %d after fitting, %d for regions), %d cells, %.0f um2, %.2f%% of the other cells' area" \
    [llength $spare_clusters] [llength $anchors] $patched $region_added $created $spare_area \
    [expr { 100.0 * $spare_area / ($cell_area - $spare_area) }]]
puts "spare cells by kind: [join [lmap kind [lsort [array names by_kind]] { format "%s %d" $kind $by_kind($kind) }] {, }]"
puts "spare flops by clock: [join [lmap domain [lsort [array names by_domain]] { format "%s %d" $domain $by_domain($domain) }] {, }]"
