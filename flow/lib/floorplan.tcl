# ===========================================================================
# floorplan.tcl: floorplan stage, netlist to power grid
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_physical
read_verilog $build_dir/1_synth.v
link_design $design

# ABC's buffers go, and repair buffers the placed nets instead
remove_buffers

# Scan flops
source flow/lib/scan.tcl

set flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
puts "Cells: [llength [get_cells *]] after buffer removal, $flops scan flops"

# Tie cells, one for each load, since repair leaves constant nets
# alone; they count in the area that sizes the outline
foreach tie [list $tie_high $tie_low] {
  set tie_cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
  repair_tie_fanout -separation 2.0 [get_name [get_property $tie_cell library]]/[join $tie /]
}

# Outline, macros and pins
source flow/$level/floorplan.tcl

# Power grid
source flow/$level/pdn.tcl

write_db $build_dir/2_floorplan.odb
