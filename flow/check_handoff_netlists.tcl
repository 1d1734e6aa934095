# Without NETLIST_FILE the script runs itself on the plain netlist and on the one with supply
# connections, which must hold the same instances with every supply pin tied to its rail.
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set netlist [setting NETLIST_FILE ""]

if { $netlist eq "" } {
    set failures 0
    foreach file_name [list $handoff_dir/$design_top.v $handoff_dir/${design_top}_pg.v] {
        set command [list [info nameofexecutable] -threads 1 -no_splash -exit [info script]]
        if { [catch { exec env NETLIST_FILE=$file_name {*}$command 2>@1 } output] } {
            puts "FAIL  $file_name: the session ended in an error"
            puts [join [lrange [split $output \n] end-5 end] \n]
            incr failures
            continue
        }
        foreach line [split $output \n] {
            if { [regexp {^instances (\d+) supply pins (\d+) tied (\d+)$} $line -> instances pins tied] } {
                set counts($file_name) [list $instances $pins $tied]
            }
        }
    }
    if { $failures == 0 } {
        lassign $counts($handoff_dir/$design_top.v) plain_instances plain_pins plain_tied
        lassign $counts($handoff_dir/${design_top}_pg.v) instances pins tied
        foreach {passed text} [list \
            [expr { $plain_instances > 0 && $plain_tied == 0 }] \
                "$design_top.v: $plain_instances instances, no supply connection" \
            [expr { $instances == $plain_instances }] \
                "${design_top}_pg.v: $instances instances, as many as in $design_top.v" \
            [expr { $pins > 0 && $tied == $pins }] \
                "${design_top}_pg.v: $tied of $pins supply pins tied to $power_net or $ground_net"] {
            puts "[expr { $passed ? "ok   " : "FAIL " }] $text"
            incr failures [expr { !$passed }]
        }
    }
    puts "hand-off netlists: [expr { $failures ? "$failures failed" : "passed" }]"
    exit [expr { $failures > 0 }]
}

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $netlist
link_design $design_top

set block [ord::get_db_block]
set pins 0
set tied 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if { $kind ne "POWER" && $kind ne "GROUND" } {
            continue
        }
        incr pins
        set net [$term getNet]
        set rail [expr { $kind eq "POWER" ? $power_net : $ground_net }]
        if { $net ne "NULL" && [$net getName] eq $rail } {
            incr tied
        }
    }
}
puts "instances [llength [$block getInsts]] supply pins $pins tied $tied"
