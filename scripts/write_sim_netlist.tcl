# ===========================================================================
# write_sim_netlist.tcl: netlist of a stage database for simulation
# ===========================================================================

read_db $::env(DB)

# Optional edit of the database in memory, for a bad case
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

# Fill cells have no ports, so the netlist leaves them out
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
