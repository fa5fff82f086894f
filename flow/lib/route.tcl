# ===========================================================================
# route.tcl: global route, antennas and detailed route
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
setup_layers
set_propagated_clock [all_clocks]
free_test_controls

proc slack_figures {title} {
  foreach corner $::corner_roles {
    set scene [sta::find_scene $corner]
    puts [format "SLACK %s %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# ---------------------------------------------------------------------------
# Diodes at the macros' and the level's edges
# ---------------------------------------------------------------------------
source flow/lib/diodes.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
source flow/lib/layers.tcl
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_figures global

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
# Setup is repaired by sizing only here, since new buffers on global
# routes strung into chains as after the tree
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -max_passes 100 -skip_buffering -skip_buffer_removal
repair_timing -hold  -hold_margin  0.05 -allow_setup_violations

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
slack_figures repaired

# ---------------------------------------------------------------------------
# Antennas on global routes
# ---------------------------------------------------------------------------
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_db $build_dir/5_grt.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Signal layers are Metal2 to Metal5, as set_routing_layers gave them
set route_args [list \
  -output_drc           $build_dir/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1]
detailed_route {*}$route_args

# Diodes for what the wires still break, a detailed route after each round
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/5_route_antennas.rpt

estimate_parasitics -global_routing
slack_figures routed
report_design_area

write_db $build_dir/5_route.odb
