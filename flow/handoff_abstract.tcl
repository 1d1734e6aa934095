source flow/settings.tcl

set layout [setting LAYOUT $out_dir/final]
set handoff_dir [setting HANDOFF_DIR build/handoff]

foreach lef $lef_files {
    read_lef $lef
}
read_db $layout.odb

# The writer blocks every layer in use, TopMetal1 as well. Only the signal layers keep their
# obstruction, because the supply pins already cover every TopMetal1 shape.
set lef_file $handoff_dir/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef_file.full
set input [open $lef_file.full]
set output [open $lef_file w]
set in_obstruction 0
set kept 1
while { [gets $input line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "OBS" } {
        set in_obstruction 1
    } elseif { $in_obstruction && [lindex $words 0] eq "END" } {
        set in_obstruction 0
        set kept 1
    } elseif { $in_obstruction && [lindex $words 0] eq "LAYER" } {
        set kept [expr { [lindex $words 1] in $track_layers }]
    }
    if { $kept } {
        puts $output $line
    }
}
close $input
close $output
file delete $lef_file.full
write_verilog -remove_cells $fill_cells $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design_top}_pg.v
