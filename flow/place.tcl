source flow/settings.tcl
source flow/lane_groups.tcl
source flow/clock_gates.tcl

foreach lef $lef_files {
    read_lef $lef
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/pdn.odb
read_sdc $sdc_file
source flow/parasitics.tcl
set_wire_values 1.0
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set groups {}
foreach group [$block getGroups] {
    dict set groups [$group getName] $group
}

# first placement, for the scan order
set stage_start [clock seconds]
global_placement -timing_driven -density $place_density
puts "global placement: [expr { [clock seconds] - $stage_start }] s"

source flow/scan_stitch.tcl
buffer_ports

# buffers on inputs that nothing reads
foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        set output [$buffer getFirstOutput]
        if { [string match *buf* [[$buffer getMaster] getName]] && $output ne "NULL"
                && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] == 1
                && [[$output getNet] getBTermCount] == 0 } {
            set net [$output getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}

set stage_start [clock seconds]
global_placement -incremental -timing_driven -density $place_density
puts "incremental global placement: [expr { [clock seconds] - $stage_start }] s"

# port buffers at their pins
# The placer pulls a port's buffer towards its loads, and the port then drives the long wire
# (fab_rst_n, which enters on the west edge for logic in the south-east, carried 162 fF). Each
# signal port's buffer is moved next to its pin, and repair buffers the wire behind it.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0 } {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![string match *_buf_* [$master getName]] } {
            continue
        }
        set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2 }]
        set y [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2 }]
        set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
        set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port buffers moved to their pins: $moved"
source flow/spares.tcl

# cells that lie by a fence join its group
set reach [expr { round($lane_channel * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
set filters [lmap filter [dict keys $history_filters] { string cat history $filter }]
set lanes [dict filter $groups key lane*]
proc join_groups { when } {
    global groups filters lanes block lane_spread_fanout reach
    set cones [assign_filter_cones $groups $filters fanout $reach]
    incr cones [assign_filter_cones $groups $filters fanin $reach]
    set joined [assign_lane_cells $block $lanes $lane_spread_fanout $reach]
    puts "groups $when: $cones buffers and cells in filter cones, $joined in lanes"
}

# read data buffers of the history memories
# The placer leaves the buffers between a memory's outputs and its read registers over the memory,
# out of the fence's reach, and legalization put some of them 100 um from their pins on the far
# side of the fence. A chain of buffers and inverters that ends only in the filter joins it.
set read_buffers 0
foreach memory [$block getInsts] {
    if { ![$memory isBlock] || ![regexp {hist_mem([0-9]+)} [$memory getName] -> filter] } {
        continue
    }
    set group [dict get $groups history$filter]
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" } {
            continue
        }
        set chain {}
        set inside 1
        set frontier {}
        foreach load [$net getITerms] {
            if { [$load isInputSignal] } {
                lappend frontier [$load getInst]
            }
        }
        while { [llength $frontier] > 0 && $inside } {
            set next {}
            foreach cell $frontier {
                if { $cell ne "port" && [$cell getGroup] eq $group } {
                    continue
                }
                if { $cell eq "port" || [$cell getGroup] ne "NULL"
                        || ![regexp {_(buf|inv)_} [[$cell getMaster] getName]] } {
                    set inside 0
                    break
                }
                lappend chain $cell
                lappend next {*}[cell_loads $cell]
            }
            set frontier $next
        }
        if { $inside } {
            foreach cell $chain {
                $group addInst $cell
                incr read_buffers
            }
        }
    }
}
puts "read data buffers joined to their filters: $read_buffers"
join_groups "before legalization"

# legal places ahead of the electrical repair
# The history stack has no free rows between its fences and memories. Legalization after repair
# moved the shared history control by up to 270 um, so that inverters sized for short wires drove
# 0.39 pF at 2.45 ns. Repair therefore works on legal places, and the second legalization moves
# only the buffers that repair adds.
set stage_start [clock seconds]
detailed_placement
puts "legalization before repair: [expr { [clock seconds] - $stage_start }] s"

# electrical repair; the scan enable gets its buffer tree here
# Repair keeps 60% of the cells' 2.5 ns slew limit and 30% of their load limits in hand. At the
# plain limits the history select trees that legalization had stretched stayed legal but slow
# (an or2_1 at 0.18 pF and 1.14 ns), and the carry preload missed by 2.3 ns.
set stage_start [clock seconds]
estimate_parasitics -placement
repair_design -slew_margin 60 -spare_tight_limits -cap_margin 30
puts "repair_design: [expr { [clock seconds] - $stage_start }] s"
join_groups "after repair"

set stage_start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement: [expr { [clock seconds] - $stage_start }] s"

# scan enable tree, which repair builds from the fanout limit
set level 0
set widest 0
set reached 0
set gates_reached 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while { [llength $nets] > 0 } {
    incr level
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } {
                continue
            }
            incr loads
            if { [[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm GCLK] ne "NULL" } {
                incr gates_reached
            } elseif { [[$iterm getMTerm] getName] eq "SCE" } {
                incr reached
            } else {
                set output [[$iterm getInst] getFirstOutput]
                if { $output ne "NULL" && [$output getNet] ne "NULL" } {
                    lappend next [$output getNet]
                }
            }
        }
        set widest [expr { max($widest, $loads) }]
    }
    set nets $next
}
puts "scan enable tree: $reached scan pins and $gates_reached clock gate test pins in $level levels, largest fanout $widest"
if { $reached != [dict size $domains] } {
    error "the scan enable reaches $reached of [dict size $domains] scan registers"
}
set test_gates [dict filter [clock_gates $block] script {inst entry} { expr { [lindex $entry 0] ne "root" } }]
if { $gates_reached != [dict size $test_gates] } {
    error "the scan enable reaches $gates_reached of [dict size $test_gates] lane and bank clock gates"
}

# port buffers, sized by now, stay in place through the timing repair of later stages
# Setup repair takes out buffers that it finds slow, and once took the buffer of fab_rst_n,
# which left the port driving logic directly. It also moves cells towards their loads, which
# pulled the buffer of rpt_ready 380 um away from its pin. The buffer next to each signal port is
# kept and fixed; the clock ports are left to the tree stage, which rebuilds the scan clock's
# branch.
set clock_ports [concat [dict values $clock_roots] $scan_clock_port]
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [string match *_buf_* [[$inst getMaster] getName]] } {
            $inst setDoNotTouch 1
            $inst setPlacementStatus FIRM
            incr kept
        }
    }
}
puts "port buffers kept through repair: $kept"

estimate_parasitics -placement
set report_stage place
source flow/report.tcl

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
