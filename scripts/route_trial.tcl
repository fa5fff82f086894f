# ===========================================================================
# route_trial.tcl: global route and worst paths of a placed level
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/3_place.odb
read_sdc constraints/${level}_func.sdc
setup_layers
free_test_controls

# Capacity as the route stage sets it
source flow/lib/layers.tcl
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/3_place_congestion.rpt -verbose -allow_congestion

# Worst paths on the global routes, clocks still ideal
estimate_parasitics -global_routing
foreach corner $corner_roles {
  set scene [sta::find_scene $corner]
  puts [format "SLACK global %s: setup WNS %.3f ns TNS %.1f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
report_checks -path_delay max -group_path_count 8 -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap}
