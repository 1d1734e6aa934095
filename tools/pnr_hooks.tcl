# options of laypnr's own, at the flow's hook points

proc hook_cts_options {} {
    # the tree builder and later repairs spend skew on timing unless this is 0; the
    # clock check holds every domain to its insertion and skew limits
    lappend ::cts_options -max_skew 0
    # the builder's own slew estimate missed a leaf at 184 ps against the sign-off's 150 ps at the
    # typical corner; an aim at the register pins of 0.15 ns at the slow corner also took 34 ps
    # off the scan clock's latest sink at the tree stage
    lappend ::cts_options -max_sink_slew 0.15
}

proc hook_repair_options {} {
    # the repair's default price of speed stops it short of the setup margin
    set_opt_config -area_per_period 10
}
