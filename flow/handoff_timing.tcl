source flow/settings.tcl

set mode [setting MODE func]
set corner [setting CORNER slow]
set layout [setting LAYOUT $out_dir/final]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set mode_sdc $handoff_dir/work/${mode}_undriven.sdc
set view ${design_top}_${mode}_$corner

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $layout.odb
read_spef $handoff_dir/${design_top}_$corner.spef

# the port budgets take their reference pins from the propagated tree, so the parasitics come first
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $view -cell_name $design_top $handoff_dir/$view.lib

# Each reference pin is resolved to its clock arrival at this corner. An input takes the late
# arrival for -max and the early one for -min, exactly as the timer does. An output takes the
# arrival that the timer gives the reference for that port's worst path, since the timer credits
# the clock path that the reference shares with the launch. The mean of early and late, which
# stands for that credit, was 0.11 ns off behind the gated tree, where a port of the sample branch
# shares only the scan pin with a lane register's path.
proc port_required { port side } {
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1] 0]
    return [expr { $path_end eq "" ? "" : [get_property $path_end required] }]
}
set raw_sdc $handoff_dir/$view.raw.sdc
write_sdc -digits 6 $raw_sdc
set input [open $raw_sdc]
set output [open $handoff_dir/$view.sdc w]
puts $output "# $design_top, $mode mode, $corner corner, written from the routed database by the timing engine"
puts $output "# port budgets count from the clock arrival at the registers named in the comments, resolved at this corner"
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
while { [gets $input line] >= 0 } {
    if { [string match "# generated-by:*" $line] } {
        continue
    }
    if { ![regexp $pattern $line -> command direction value middle pin rest] } {
        puts $output $line
        continue
    }
    set sides {}
    foreach side {min max} {
        if { [regexp -- "(^| )-${side}( |\$)" "$middle $rest"] } {
            lappend sides $side
        }
    }
    if { $sides eq {} } {
        set sides {min max}
    }
    foreach side $sides {
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        if { $direction eq "output" } {
            set which mean
            set arrival [expr { ($early + $late) / 2.0 }]
            # the mean put in place of the reference moves the port's required time by as much as
            # it differs from the arrival that the timer used
            if { [regexp {get_ports \{([^\}]+)\}} $rest -> port] } {
                set with_reference [port_required $port $side]
                set words_here [regsub -all -- { -(min|max|add_delay)( |$)} " $middle " " "]
                eval [list $command [expr { $value - $arrival }]] $words_here -$side $rest
                set with_mean [port_required $port $side]
                if { $with_reference ne "" && $with_mean ne "" } {
                    set which "port $port"
                    set arrival [expr { $arrival + $with_reference - $with_mean }]
                }
            }
        } else {
            set which [expr { $side eq "max" ? "late" : "early" }]
            set arrival [set $which]
        }
        set words [regsub -all -- { -(min|max)( |$)} " $middle " " "]
        if { ![info exists noted($pin,$which)] } {
            set noted($pin,$which) 1
            puts $output [format "# %s clock arrival at %s: %.6f" $which $pin $arrival]
        }
        set resolved [expr { $direction eq "input" ? $value + $arrival : $value - $arrival }]
        puts $output [format "%s %.6f %s -%s %s" $command $resolved [string trim $words] $side $rest]
    }
}
close $input
close $output
file delete $raw_sdc
