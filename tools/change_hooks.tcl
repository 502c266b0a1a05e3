# ---------------------------------------------------------------------------
# change_hooks.tcl : router commands for a spare-cell change
# ---------------------------------------------------------------------------

# Layers that the router keeps a net to. A net whose wires reach above the
# range is routed anew, so a net that keeps its wires gets at least their
# own range.
proc hold_net_layers {net_name range} {
    set_net_routing -layers $range [get_nets $net_name]
}

# Opens, dead ends and rings, by metal alone
proc wiring_faults {} {
    return [check_wiring -verbose]
}
