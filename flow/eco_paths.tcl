# the worst setup and hold path through the output of each spare cell that the change used and each
# cell that it rewired, in one mode at one corner on one SPEF, timed as flow/parasitics_timing.tcl times
source flow/settings.tcl

set def_file [setting DEF build/eco/final.def]
set spef_file [setting SPEF build/eco/final.spef]
set used_file [setting USED build/eco/spares_used.txt]
set mode [setting MODE func]
set corner [setting CORNER slow]
set mode_sdc [dict get [list func [setting SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]] $mode]

foreach file [list $spef_file $used_file] {
    if { ![file isfile $file] } {
        error "no file $file"
    }
}
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_spef $spef_file
read_sdc $mode_sdc
foreach clock [all_clocks] {
    if { ![get_property $clock is_virtual] } {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

set listing [open $used_file]
set cells 0
foreach line [split [read $listing] \n] {
    if { [lindex $line 0] ni {spare rewired} } {
        continue
    }
    set inst [[ord::get_db_block] findInst [lindex $line 1]]
    if { $inst eq "NULL" } {
        error "no cell [lindex $line 1]"
    }
    incr cells
    foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set text [format "path %-5s %-4s %-16s %-4s" $mode $corner [$inst getName] [[$iterm getMTerm] getName]]
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
            if { $path_end eq "" } {
                error "no path through [get_full_name $pin]"
            }
            append text [format " %s %7.3f ns to %s" [expr { $side eq "max" ? "setup" : "hold" }] \
                [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
        }
        puts $text
    }
}
close $listing
if { $cells == 0 } {
    error "no spare cell in $used_file"
}
