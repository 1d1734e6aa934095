proc plain_name { object } {
    return [string map {\\ {}} [$object getName]]
}

# clock root of a net: through buffers, inverters, clock gates and the
# functional input of the clock muxes, back to a port
proc clock_root { net } {
    set inverted 0
    while { 1 } {
        set port [$net get1stBTerm]
        if { $port ne "NULL" } {
            return [list [$port getName] $inverted]
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
            return [list "" $inverted]
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {A0 CLK A} {
            if { [$inst findITerm $pin] ne "NULL" } {
                set next $pin
                break
            }
        }
        if { $next eq "" } {
            return [list "" $inverted]
        }
        if { [string match *inv* [[$inst getMaster] getName]] } {
            set inverted [expr { !$inverted }]
        }
        set net [[$inst findITerm $next] getNet]
        if { $net eq "NULL" } {
            return [list "" $inverted]
        }
    }
}

# domain and clock inversion of every register whose master is in masters
proc register_domains { block masters roots } {
    array set domain_of_port {}
    foreach {domain port} $roots {
        set domain_of_port($port) $domain
    }
    array set root_of_net {}
    set result {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] ni $masters } {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if { $clock_net eq "NULL" } {
            error "register [$inst getName] has no clock"
        }
        if { ![info exists root_of_net($clock_net)] } {
            set root_of_net($clock_net) [clock_root $clock_net]
        }
        lassign $root_of_net($clock_net) port inverted
        if { ![info exists domain_of_port($port)] } {
            error "register [$inst getName] is clocked from '$port', which is no functional clock root"
        }
        dict set result $inst [list $domain_of_port($port) $inverted]
    }
    return $result
}

# first stages of synchronizers: by name, or fed from a port or from a
# register of another domain, through buffers at most
proc first_stages { domains pattern } {
    set result {}
    dict for {inst entry} $domains {
        if { [regexp $pattern [plain_name $inst]] } {
            dict set result $inst 1
            continue
        }
        set data_net [[$inst findITerm D] getNet]
        if { $data_net eq "NULL" } {
            continue
        }
        while { [$data_net get1stBTerm] eq "NULL" } {
            set driver [$data_net getFirstOutput]
            if { $driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]] } {
                break
            }
            set data_net [[[$driver getInst] findITerm A] getNet]
        }
        if { [$data_net get1stBTerm] ne "NULL" } {
            dict set result $inst 1
            continue
        }
        set driver [$data_net getFirstOutput]
        if { $driver ne "NULL" && [dict exists $domains [$driver getInst]] } {
            if { [lindex [dict get $domains [$driver getInst]] 0] ne [lindex $entry 0] } {
                dict set result $inst 1
            }
        }
    }
    return $result
}
