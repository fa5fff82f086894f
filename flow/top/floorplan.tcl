# ===========================================================================
# floorplan.tcl: top outline, tiles, center SRAMs and block pins
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Macros by kind
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $hard_blocks} {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
if {[llength $tiles] != 4} {
  error "expected four tiles, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# SRAM rows along the north and south edges of the center column
proc row_of {patterns} {
  set row {}
  foreach pattern $patterns {
    foreach inst $::srams {
      if {[string match $pattern [$inst getName]]} {
        lappend row $inst
      }
    }
  }
  return $row
}
set north_row [row_of $north_srams]
set south_row [row_of $south_srams]
if {[llength $north_row] + [llength $south_row] != [llength $srams]} {
  error "every SRAM must belong to one row"
}

proc row_width {row} {
  set width 0.0
  foreach inst $row {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  return $width
}

# Outline
# The center column is as wide as the longer SRAM row with two halos
# between neighbours, room for the edge's pins in one gap, and a tile
# channel's clearance at each side
set row_span [expr {$pin_gap + max([row_width $north_row] + 2 * $macro_halo * ([llength $north_row] - 1), \
                                   [row_width $south_row] + 2 * $macro_halo * ([llength $south_row] - 1))}]
set column_width [expr {0.48 * ceil(($row_span + 2 * $column_edge) / 0.48)}]
# The channel between the tiles of a side is a whole number of rows within
# its limit
set channel [expr {3.78 * floor($tile_channel / 3.78)}]
lassign $core_margin margin_x margin_y
set core_width  [expr {2 * $tile_width + $column_width}]
set core_height [expr {2 * $tile_height + $channel}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: die %.2f x %.2f um (%.2f:1), center column %.2f um, channels %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $column_width $channel]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/lib/tracks.tcl

# Tiles in the corners, mirrored so that each interface edge faces the center
set west_x  $margin_x
set east_x  [expr {$margin_x + $tile_width + $column_width}]
set south_y $margin_y
set north_y [expr {$margin_y + $tile_height + $channel}]
set corners [list [list $west_x $north_y] [list $east_x $north_y] [list $west_x $south_y] [list $east_x $south_y]]
foreach inst $tiles location $corners orient $tile_orients {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
}

# SRAMs spread along each row, pin edges toward the logic between the rows
set column_x [expr {$margin_x + $tile_width + $column_edge}]
set column_span [expr {$column_width - 2 * $column_edge}]
foreach row [list $north_row $south_row] side {north south} {
  set gap [expr {($column_span - [row_width $row]) / max([llength $row] - 1, 1)}]
  set x $column_x
  foreach inst $row {
    set master [$inst getMaster]
    if {$side eq "north"} {
      set y [expr {$margin_y + $core_height - [microns [$master getHeight]]}]
      set orient R0
    } else {
      set y $margin_y
      set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [format %.2f $x] $y] -orientation $orient
    set x [expr {$x + [microns [$master getWidth]] + $gap}]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in the channels between the tiles of a side
# The halo takes every row out of these channels, which left the west clock
# trunks 2 mm of wire from the port to their first buffer (1.3 ns at the
# slow corner). The tiles have no pins on these edges, so rows stand one row
# clear of them. A soft blockage keeps the global placer out, and only
# trunk and repair buffers are legalized there.
set reference_row ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [expr {round(($margin_y + $tile_height + $channel_gap) * $dbu)}]} {
    set reference_row $row
    break
  }
}
if {$reference_row eq ""} {
  error "no row in the center column level with the channels"
}
set site        [$reference_row getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set channel_y0  [expr {round(($margin_y + $tile_height + $channel_gap) * $dbu)}]
set channel_y1  [expr {round(($north_y - $channel_gap) * $dbu)}]
set row_sites   [expr {int(round($tile_width * $dbu) / $site_width)}]
set channel_rows 0
foreach side {west east} x [list $west_x $east_x] {
  set origin_x [expr {round($x * $dbu)}]
  for {set y $channel_y0} {$y + $row_height <= $channel_y1} {incr y $row_height} {
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
        break
      }
    }
    odb::dbRow_create $block CHANNEL_${side}_$channel_rows $site $origin_x $y $orient HORIZONTAL $row_sites $site_width
    incr channel_rows
  }
  set blockage [odb::dbBlockage_create $block $origin_x $channel_y0 [expr {$origin_x + $row_sites * $site_width}] $channel_y1]
  $blockage setSoft
}
puts "Channel rows: $channel_rows"

# Block pins
# West and east pins sit in the channel between the tiles of a side, and
# north and south pins over the widest gap of the SRAM row beneath them
proc widest_gap {row} {
  set best {0 0}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set from [microns [[$left getBBox] xMax]]
    set to   [microns [[$right getBBox] xMin]]
    if {$to - $from > [lindex $best 1] - [lindex $best 0]} {
      set best [list $from $to]
    }
  }
  return [list [expr {[lindex $best 0] + $::macro_halo}] [expr {[lindex $best 1] - $::macro_halo}]]
}
set channel [list [expr {$south_y + $tile_height}] $north_y]
set regions [list left $channel right $channel top [widest_gap $north_row] bottom [widest_gap $south_row]]
foreach edge {left right top bottom} patterns [list $west_pins $east_pins $north_pins $south_pins] {
  lassign [dict get $regions $edge] from to
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:[format %.2f $from]-[format %.2f $to]
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

set_routing_layers -signal $signal_layers -clock $signal_layers
