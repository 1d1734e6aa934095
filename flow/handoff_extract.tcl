source flow/settings.tcl
source flow/parasitics.tcl

set layout [setting LAYOUT $out_dir/final]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir $handoff_dir/work
file mkdir $work_dir

# The router's pin access patches are left out of the extracted copy, as the sign-off's extraction
# drops them. With them the clock nets of release 4.1 carried 5.8% more capacitance than the
# sign-off's (4.3% without), and clock pins arrived up to 12 ps later at the slow corner. A patch is
# a routed element of a RECT alone. Where it opens a net's wiring, the next element takes its place.
set patch {^(\s*)(\+ ROUTED|NEW) \S+( TAPER| TAPERRULE \S+)? \( \S+ \S+ \) RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)\s*(;?)\s*$}
set input [open $layout.def]
set output [open $work_dir/unpatched.def w]
set in_nets 0
set opening 0
set patches 0
set number 0
while { [gets $input line] >= 0 } {
    incr number
    if { !$in_nets } {
        set in_nets [string match "NETS *" $line]
        puts $output $line
        continue
    }
    if { [string match "END NETS*" $line] } {
        set in_nets 0
    } elseif { [string first " RECT " $line] >= 0 } {
        if { ![regexp $patch $line -> indent kind taper end] } {
            error "$layout.def:$number: routed RECT not understood: [string trim $line]"
        }
        incr patches
        if { $kind eq "+ ROUTED" } {
            set opening 1
        }
        if { $end ne "" } {
            puts $output "$indent;"
            set opening 0
        }
        continue
    } elseif { $opening } {
        if { ![regsub {^(\s*)NEW } $line {\1+ ROUTED } line] } {
            error "$layout.def:$number: a net's wiring opens with a patch and goes on with: [string trim $line]"
        }
        set opening 0
    }
    puts $output $line
}
close $input
close $output
if { $patches == 0 } {
    error "no pin access patch in $layout.def, which a routed layout has"
}
puts "hand-off extraction: $patches pin access patches left out of $layout.def"

foreach lef $lef_files {
    read_lef $lef
}
read_def $work_dir/unpatched.def
write_extraction $work_dir/$design_top
file rename -force $work_dir/$design_top.spef $handoff_dir/${design_top}_typ.spef
foreach corner {slow fast} {
    file rename -force $work_dir/${design_top}_$corner.spef $handoff_dir/${design_top}_$corner.spef
}
file delete $work_dir/unpatched.def
