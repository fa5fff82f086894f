# ===========================================================================
# place.tcl: placement stage, global and detailed
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/2_floorplan.odb
read_sdc constraints/${level}_func.sdc
setup_layers
ideal_sram_lead

# The test controls stay free in the flow, so that repair builds their
# trees and shift paths are timed. Sign-off holds them by case analysis in
# each mode.
free_test_controls

# Scan enable tree, held until it is built again after global placement.
# Gain buffering rebuilt every net of it and shrank its buffers, and buffers
# that the timing-driven placer keeps on its nets stopped the repair below
# once the regroup had taken them out (ORD-2018).
source flow/lib/scan_enable.tcl
set enable_tree [concat $enable_buffers [get_nets -of_objects $enable_buffers]]
set_dont_touch $enable_tree

# High-fanout nets buffered by fanout first, where the level asks for it
if {[info exists pre_placement_buffering] && $pre_placement_buffering} {
  repair_design -pre_placement
}

# Cells that the level places itself, held through global placement
set anchored {}
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# Global placement
set placement_args [list -density $place_density]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
if {[info exists routability_driven] && $routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Scan enable tree built again from the placed sinks, and held through the
# stage's repairs
unset_dont_touch $enable_tree
regroup_scan_enable
set enable_tree [concat $enable_buffers [get_nets -of_objects $enable_buffers]]
set_dont_touch $enable_tree
estimate_parasitics -placement

# Electrical repair
if {[info exists repair_slew]} {
  set_max_transition $repair_slew [current_design]
}
repair_design

# Legal placement, then timing repair on it
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 {*}$repair_timing_args
detailed_placement
check_placement -verbose
unset_dont_touch $enable_tree

# Supplies of the cells that placement and repair added
global_connect
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_place.odb
