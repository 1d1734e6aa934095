source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs($report_corner) {
    read_liberty $lib
}
read_db $out_dir/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan_enable_port]
if { $enable_port eq "NULL" } {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# each flip-flop is rebuilt as its scan twin under the same name, so that
# equivalence checking and the scan chain files still match the registers
array set twin $scan_flop_map
array set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![info exists twin($master_name)] } {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ne "POWER" \
                && [[$iterm getMTerm] getSigType] ne "GROUND" } {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setOrient $orientation
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
    if { $group ne "NULL" } {
        $group addInst $scan_inst
    }
    incr swapped($master_name)
}

# cells that are already scan flip-flops take the enable too
set kept 0
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $scan_masters } {
        continue
    }
    set iterm [$inst findITerm SCE]
    if { [$iterm getNet] ne $enable_net } {
        $iterm disconnect
        $iterm connect $enable_net
        incr kept
    }
}

# no register may stay outside the chains
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" \
            && [$master getName] ni $scan_masters } {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if { [llength $left] > 0 } {
    error "[llength $left] flip-flops have no scan twin, first [lindex $left 0]"
}

foreach master_name [lsort [array names swapped]] {
    puts [format "%-18s -> %-18s %6d" $master_name $twin($master_name) $swapped($master_name)]
}
puts "scan flip-flops already in the netlist: $kept rewired to $scan_enable_port"

write_db $out_dir/scan.odb
write_def $out_dir/scan.def
