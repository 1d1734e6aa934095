# options of laypnr's own, at the flow's hook points

proc hook_cts_options {} {
    # the tree builder and later repairs spend skew on timing unless this is 0; the
    # clock check holds every domain to its insertion and skew limits
    lappend ::cts_options -max_skew 0
}
