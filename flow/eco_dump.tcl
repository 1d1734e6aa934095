# the routed database's netlist, for the change on the spare cells
source flow/settings.tcl

set start_db [setting START_DB build/pnr/final.odb]
set dump_file [setting DUMP $out_dir/start_netlist.txt]
read_db $start_db
set block [ord::get_db_block]

set dump [open $dump_file w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $dump [list port [$bterm getName] [$bterm getIoType] [$net getName]]
}
foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
        puts $dump [list clock_net [$net getName]]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
        continue
    }
    lassign [$inst getLocation] x y
    set line [list inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$iterm isSpecial] } {
            lappend line [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]
        }
    }
    puts $dump $line
}
close $dump
puts "dumped [llength [$block getInsts]] instances of $start_db"
