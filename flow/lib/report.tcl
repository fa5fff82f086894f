# ===========================================================================
# report.tcl: timing and area of one stage in one mode
# ===========================================================================

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set mode      $::env(MODE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/$stage.odb
read_sdc constraints/${level}_$mode.sdc
setup_layers
ideal_sram_lead
estimate_parasitics -placement

# Area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Timing at the slow corner
set slow      [sta::find_scene slow]
set setup_wns [sta::worst_slack_scene $slow max]
set setup_tns [sta::total_negative_slack_scene_cmd $slow max]
set hold_wns  [sta::worst_slack_scene $slow min]

puts [format "REPORT %s %s %s instances %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization_pct %.1f setup_wns_ns %.3f setup_tns_ns %.1f hold_wns_ns %.3f" \
  $level $stage $mode [llength [$block getInsts]] $cell_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

report_checks -scenes slow -path_delay max -group_path_count 3 -format end
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
