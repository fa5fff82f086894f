# ===========================================================================
# eco_limits.tcl: a last ECO round that buffers the nets near a limit
# ===========================================================================

# Each ECO round judges the slew and capacitance limits on the extraction
# of the round before, and then reroutes the nets on the cells that it
# resized. The tile's second round of the third release 1.2 build rerouted
# a fanout net that its extraction had seen under 95% of its 300 fF limit,
# and the final routes took it to 308.4 fF (306.5 fF in the sign-off's
# extraction). This round reads the second round's extraction and buffers
# every net over or within 5% of a limit, and repairs no timing.
#
# The round is the ECO rounds' own script, read from flow/lib/eco.tcl, with
# the level's repairs replaced by the limit buffering alone, so that the
# rounds share one script. ECO_FROM and ECO_TO name its databases.
set handle [open flow/lib/eco.tcl]
set eco_script [read $handle]
close $handle
set level_repairs {source flow/$level/eco.tcl}
if {[string first $level_repairs $eco_script] < 0} {
  error "flow/lib/eco.tcl no longer reads the level's repairs as '$level_repairs'"
}
eval [string map [list $level_repairs buffer_limit_nets] $eco_script]
