# wire resistance and capacitance as the sign-off extracts them
# The platform's setRC.tcl gives every via layer 2 ohm, a tenth of the cut resistance in the
# kit's LEF, and set_layer_rc writes its values into the technology, where the extraction of the
# route stage reads them. Estimates therefore take the resistance of each routing layer from the
# kit's extraction rules and that of each via layer from the LEF, as the sign-off does. They keep
# the platform's capacitance, scaled for the corner as the sign-off scales its extraction, because
# repair on the nominal values had left long nets 90 ps short at the slow corner.

set extraction_rules [file join $platform_dir rcx_patterns.rules]

# ohms per cut of each via layer in the technology LEF
proc lef_cut_resistance {} {
    global lef_files
    set lef [open [lindex $lef_files 0]]
    set values {}
    set layer ""
    set is_cut 0
    while { [gets $lef line] >= 0 } {
        set line [string trim [lindex [split $line #] 0]]
        if { [regexp {^LAYER\s+(\S+)$} $line -> name] } {
            set layer $name
            set is_cut 0
        } elseif { $layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line] } {
            set is_cut 1
        } elseif { $is_cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
            dict set values $layer $ohms
        } elseif { $layer ne "" && [regexp "^END\\s+$layer\$" $line] } {
            set layer ""
            set is_cut 0
        }
    }
    close $lef
    if { [dict size $values] == 0 } {
        error "no cut layer with a resistance in [lindex $lef_files 0]"
    }
    return $values
}

# ohms per micron of each routing layer at minimum width, from the first RESOVER row, which the
# rules give per nanometre
proc rules_wire_resistance {} {
    global extraction_rules
    set rules [open $extraction_rules]
    set values {}
    set level ""
    while { [gets $rules line] >= 0 } {
        if { [regexp {^Metal\s+(\d+)\s+RESOVER\s+0\s*$} $line -> level] } {
            continue
        }
        if { $level ne "" && [regexp {^DIST\s} $line] } {
            continue
        }
        if { $level ne "" } {
            set row [regexp -all -inline {\S+} $line]
            if { [llength $row] != 4 || ![string is double -strict [lindex $row 3]] } {
                error "$extraction_rules: no resistance row for metal $level"
            }
            dict set values $level [expr { [lindex $row 3] * 1000.0 }]
            set level ""
        }
    }
    close $rules
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if { $level > 0 && [dict exists $values $level] } {
            dict set layers [$layer getName] [dict get $values $level]
        }
    }
    if { [dict size $layers] == 0 } {
        error "no routing layer with a resistance in $extraction_rules"
    }
    return $layers
}

# the platform's set_layer_rc and set_wire_rc lines with the kit's resistance and the capacitance
# times scale, for one scene or, without one, for all
proc set_wire_values { scale { scene "" } } {
    global platform_dir
    set ohms [sta::resistance_ui_sta 1.0]
    set layer_values [rules_wire_resistance]
    set via_values [lef_cut_resistance]
    set corner [expr { $scene eq "" ? {} : [list -corner $scene] }]
    set script [open $platform_dir/setRC.tcl]
    set lines [split [read $script] \n]
    close $script
    foreach line $lines {
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        set command [lindex $words 0]
        if { $command ni {set_layer_rc set_wire_rc} } {
            continue
        }
        set options [lrange $words 1 end]
        set layer_at [lsearch -exact $options -layer]
        set via_at [lsearch -exact $options -via]
        set resistance_at [lsearch -exact $options -resistance]
        set capacitance_at [lsearch -exact $options -capacitance]
        if { $layer_at >= 0 && $resistance_at >= 0 } {
            set layer [lindex $options $layer_at+1]
            if { ![dict exists $layer_values $layer] } {
                error "setRC.tcl sets $layer, which the extraction rules lack"
            }
            lset options $resistance_at+1 [expr { [dict get $layer_values $layer] / $ohms }]
        }
        if { $via_at >= 0 && $resistance_at >= 0 } {
            set via [lindex $options $via_at+1]
            if { ![dict exists $via_values $via] } {
                error "setRC.tcl sets $via, which the LEF gives no resistance"
            }
            lset options $resistance_at+1 [expr { [dict get $via_values $via] / $ohms }]
        }
        if { $capacitance_at >= 0 } {
            lset options $capacitance_at+1 [expr { [lindex $options $capacitance_at+1] * $scale }]
        }
        $command {*}$options {*}$corner
    }
}

# extraction with the LEF's via resistance, which set_layer_rc may have changed in the
# technology, and one SPEF per corner whose header scales the capacitance
proc write_extraction { prefix } {
    global extraction_rules wire_capacitance_scale
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistance] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $prefix.spef
    dict for {corner scale} $wire_capacitance_scale {
        exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
        exec grep -q "^\\*C_UNIT $scale PF\$" ${prefix}_$corner.spef
    }
}
