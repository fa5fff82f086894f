# ===========================================================================
# timing.tcl: routed timing of one mode from extracted parasitics
# ===========================================================================

set level     $::env(LEVEL)
set mode      $::env(MODE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set corner_roles {slow typ fast}
source flow/lib/setup.tcl
read_db $build_dir/6_final.odb
foreach role $corner_roles {
  read_spef -corner $role $build_dir/6_final_$role.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------
foreach role $corner_roles {
  set scene [sta::find_scene $role]
  puts [format "REPORT %s 6_final %s %s setup_wns_ns %.3f setup_tns_ns %.1f hold_wns_ns %.3f hold_tns_ns %.1f" \
    $level $mode $role \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# ---------------------------------------------------------------------------
# Clock arrivals at the registers
# ---------------------------------------------------------------------------
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach role [dict keys $means] {
    set times [lmap {pin corners} $pins {dict get $corners $role}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "CLOCK %s %s %s mean_ns %.3f min_ns %.3f max_ns %.3f skew_ns %.3f pins %d" $mode $name $role \
      [sta::time_sta_ui [dict get $means $role]] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
      [sta::time_sta_ui [expr {$high - $low}]] [llength $times]]
  }
}

# ---------------------------------------------------------------------------
# Paths and limits
# ---------------------------------------------------------------------------
foreach role $corner_roles {
  report_checks -scenes $role -path_delay max -group_path_count 3 -format end
  report_checks -scenes $role -path_delay min -group_path_count 3 -format end
}
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
