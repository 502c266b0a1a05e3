# ---------------------------------------------------------------------------
# eco_hooks.tcl : router commands for a functional change
# ---------------------------------------------------------------------------

# The router's own netlist update keeps every cell and wire that still
# serves and pairs registers, macros and ports by name. New cells get a
# place near their logic, not yet a legal one.
proc take_netlist {path} {
    set nets [update_netlist $path]
    puts "nets with other pins after the new netlist: $nets"
}
