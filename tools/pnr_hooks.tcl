# options of laypnr's own, at the flow's hook points

proc hook_cts_options {} {
    # the tree builder and later repairs spend skew on timing unless this is 0; the
    # clock check holds every domain to its insertion and skew limits
    lappend ::cts_options -max_skew 0
}

proc hook_repair_options {} {
    # the repair's default price of speed stops it short of the setup margin
    set_opt_config -area_per_period 10
}
