# ===========================================================================
# floorplan.tcl: tile outline, code SRAM and interface pins
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Outline from the synthesized area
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
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
lassign $core_margin margin_x margin_y
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/lib/tracks.tcl

# Code SRAM in the outer corner, on the west edge, with its pin edge facing
# south into the logic
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set macro_y [expr {$margin_y + $row_height * floor(($core_height - $macro_height) / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $margin_x $macro_y] -orientation R0
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Interface pins grouped by prefix, from the channel corner of the edge up
set pin_count 0
foreach {group patterns} $pin_groups {
  set group_pins($group) [get_ports $patterns]
  incr pin_count [llength $group_pins($group)]
}
set usable [expr {$pin_span - $pin_gap * ([llength $pin_groups] / 2 - 1)}]
set top    [expr {$margin_y + $pin_span}]
foreach {group patterns} $pin_groups {
  set length [expr {$usable * [llength $group_pins($group)] / $pin_count}]
  set bottom [expr {$top - $length}]
  set_io_pin_constraint -pin_names $group_pins($group) -region $pin_edge:[format %.2f $bottom]-[format %.2f $top]
  set top [expr {$bottom - $pin_gap}]
}
puts [format "Pins: %d in %.1f um of the %s edge above the channel corner" $pin_count $pin_span $pin_edge]
place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -min_distance 1

set_routing_layers -signal $signal_layers -clock $signal_layers
