# ===========================================================================
# eco_limits.tcl: last ECO round, limits and a final repair
# ===========================================================================

# Each ECO round judges the slew and capacitance limits on the extraction
# of the round before, and then reroutes the nets on the cells that it
# resized. The tile's second round of the third release 1.2 build rerouted
# a fanout net that its extraction had seen under 95% of its 300 fF limit,
# and the final routes took it to 308.4 fF (306.5 fF in the sign-off's
# extraction). This round reads the second round's extraction and buffers
# every net over or within 5% of a limit.
#
# It also repairs setup and hold once more on that extraction. In the fifth
# release 1.2 build the second round's repair stopped at -0.008 ns, and its
# routes left a prompt word path at -0.180 ns behind an sg13g2_nand4_1 that
# drove 99 fF of route, which only the extraction shows. The limits are
# judged again after the repair, on the nets that it changed.
#
# The round is the ECO rounds' own script, read from flow/lib/eco.tcl, with
# the level's repairs replaced by these steps, so that the rounds share one
# script. ECO_FROM and ECO_TO name its databases.
set handle [open flow/lib/eco.tcl]
set eco_script [read $handle]
close $handle
set level_repairs {source flow/$level/eco.tcl}
if {[string first $level_repairs $eco_script] < 0} {
  error "flow/lib/eco.tcl no longer reads the level's repairs as '$level_repairs'"
}
set last_repairs {
  buffer_limit_nets
  repair_timing -setup -setup_margin 0.3 -max_passes 100 -skip_buffer_removal
  repair_timing -hold  -hold_margin  0.03 -allow_setup_violations
  slack_figures repaired
  buffer_limit_nets
}
eval [string map [list $level_repairs $last_repairs] $eco_script]
