# ===========================================================================
# floorplan.tcl: top outline, tiles, center SRAMs and block pins
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# Macros by kind
set tiles {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[$master getName] in $hard_blocks} {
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

# SRAM pairs by stack
proc sram_of {pattern} {
  set found {}
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "SRAM pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}
set stacked 0
foreach side {north south} {
  set stack($side) {}
  foreach pair [set ${side}_pairs] {
    lassign $pair upper lower
    lappend stack($side) [list [sram_of $upper] [sram_of $lower]]
    incr stacked 2
  }
}
if {$stacked != [llength $srams]} {
  error "every SRAM must belong to one pair, $stacked of [llength $srams] do"
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# ---------------------------------------------------------------------------
# Nets past each SRAM stack
# ---------------------------------------------------------------------------
# The SRAMs block Metal1 to Metal4 and Metal5 runs west to east, so every
# net between a stack and the column's middle climbs a strip beside the
# stack. Each SRAM signal net counts once, shared evenly between the two
# strips, since its logic in the band can leave either way. Block pins on
# the stack's die edge count on their own strip.
source flow/top/strips.tcl
set tracks_per_um [strip_tracks_per_um]
foreach side {south north} {
  set stack_nets($side) [stack_net_count [concat {*}$stack($side)]]
}
set edge_pins(south) [expr {max([llength [get_ports $south_west_pins]], [llength [get_ports $south_east_pins]])}]
set edge_pins(north) [llength [get_ports $north_pins]]

# Trial outlines with strips at 67% and 55% of their tracks overflowed
# 1,429 and 766 global-route cells beside the inner bank pair, where the
# strips' own cells take their share too, so the column is at least as wide
# as the widest SRAM and two strips that carry their stack's nets at the
# planned share
set strip_need 0.0
foreach side {south north} {
  set nets [expr {int(ceil($stack_nets($side) / 2.0)) + $edge_pins($side)}]
  set strip_need [expr {max($strip_need, $nets / ($strip_plan * $tracks_per_um))}]
}
set widest 0.0
foreach inst $srams {
  set widest [expr {max($widest, [width_of $inst])}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The column holds the top's final cells at the planned density of its free
# area, and the SRAMs with their halos
set final_area [expr {$cell_area * $cell_growth}]
set sram_area  0.0
foreach inst $srams {
  set sram_area [expr {$sram_area + ([width_of $inst] + 2 * $macro_halo) * ([height_of $inst] + 2 * $macro_halo)}]
}
set column_area [expr {$final_area / $column_density + $sram_area}]

# The channel between the tiles of a side is a whole number of rows within
# its limit
set channel [expr {$row_height * floor($tile_channel / $row_height)}]
lassign $core_margin margin_x margin_y
set core_height  [expr {2 * $tile_height + $channel}]
set area_width   [expr {$column_area / $core_height}]
set stack_width  [expr {$widest + 2 * $strip_need}]
set column_width [expr {$site_width * ceil(max($area_width, $stack_width) / $site_width)}]
set core_width   [expr {2 * $tile_width + $column_width}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]
puts [format "Column: cells %.0f um2 at the floorplan, %.0f um2 final at growth %.3f, at %.0f%% density %.0f um2" \
  $cell_area $final_area $cell_growth [expr {100 * $column_density}] [expr {$final_area / $column_density}]]
puts [format "Column: SRAMs with halos %.0f um2, column %.0f um2 over a core height of %.2f um, %.2f um wide" \
  $sram_area $column_area $core_height $area_width]
puts [format "Column: strips of %.1f um carry %d and %d stack nets and %d and %d pins at %.0f%%, %.2f um wide" \
  $strip_need $stack_nets(south) $stack_nets(north) $edge_pins(south) $edge_pins(north) [expr {100 * $strip_plan}] $stack_width]
puts [format "Column: %.2f um" $column_width]
puts [format "Outline: die %.2f x %.2f um (%.2f:1, %.2f mm2), center column %.2f um, channels %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}] $column_width $channel]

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

# ---------------------------------------------------------------------------
# SRAM stacks
# ---------------------------------------------------------------------------
# Each pair faces its pin edges across its band: the upper SRAM in R0 with
# its pins down, the lower in MX with its pins up. Pairs meet back to back
# with two halos between them. The south stack builds up from the die edge
# and the north stack down from it, centered in the column.
set column_x0  [expr {$margin_x + $tile_width}]
set column_mid [expr {$column_x0 + $column_width / 2.0}]
set core_top   [expr {$margin_y + $core_height}]
proc place_sram {inst y orient} {
  set x [snap [expr {$::column_mid - [width_of $inst] / 2.0}] $::site_width]
  place_macro -macro_name [$inst getName] -location [list [format %.2f $x] [format %.2f $y]] -orientation $orient
}

set y $margin_y
foreach pair $stack(south) {
  lassign $pair upper lower
  place_sram $lower $y MX
  set y [expr {$row_height * ceil(($y + [height_of $lower] + $pair_band) / $row_height)}]
  place_sram $upper $y R0
  set y [expr {$y + [height_of $upper] + 2 * $macro_halo}]
}
set stack_span(south) [list $margin_y [expr {$y - 2 * $macro_halo}]]

set y $core_top
foreach pair $stack(north) {
  lassign $pair upper lower
  set y [expr {$y - [height_of $upper]}]
  place_sram $upper $y R0
  set y [expr {$margin_y + $row_height * floor(($y - $pair_band - [height_of $lower] - $margin_y) / $row_height)}]
  place_sram $lower $y MX
  set y [expr {$y - 2 * $macro_halo}]
}
set stack_span(north) [list [expr {$y + 2 * $macro_halo}] $core_top]
foreach side {south north} {
  lassign $stack_span($side) from to
  puts [format "Stack %s: y %.2f to %.2f um, %d pairs, band %.1f um" $side $from $to [llength $stack($side)] $pair_band]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Rows in the channels between the tiles of a side
# ---------------------------------------------------------------------------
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
set site_dbu    [$site getWidth]
set row_dbu     [$site getHeight]
set channel_y0  [expr {round(($margin_y + $tile_height + $channel_gap) * $dbu)}]
set channel_y1  [expr {round(($north_y - $channel_gap) * $dbu)}]
set row_sites   [expr {int(round($tile_width * $dbu) / $site_dbu)}]
set channel_rows 0
foreach side {west east} x [list $west_x $east_x] {
  set origin_x [expr {round($x * $dbu)}]
  for {set y $channel_y0} {$y + $row_dbu <= $channel_y1} {incr y $row_dbu} {
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
        break
      }
    }
    odb::dbRow_create $block CHANNEL_${side}_$channel_rows $site $origin_x $y $orient HORIZONTAL $row_sites $site_dbu
    incr channel_rows
  }
  set blockage [odb::dbBlockage_create $block $origin_x $channel_y0 [expr {$origin_x + $row_sites * $site_dbu}] $channel_y1]
  $blockage setSoft
}
puts "Channel rows: $channel_rows"

# ---------------------------------------------------------------------------
# Block pins
# ---------------------------------------------------------------------------
# West and east pins sit in the channel between the tiles of a side. North
# and south pins stand over the rows of one strip beside the SRAMs, clear of
# the tiles' and SRAMs' halos, so that their clock trunks find rows.
set strip_width [expr {($column_width - $widest) / 2.0}]
set sram_x0 [expr {$column_x0 + $column_width}]
set sram_x1 $column_x0
foreach inst $srams {
  set sram_x0 [expr {min($sram_x0, [microns [[$inst getBBox] xMin]])}]
  set sram_x1 [expr {max($sram_x1, [microns [[$inst getBBox] xMax]])}]
}
set strip_rows(west) [list [expr {$column_x0 + $macro_halo}] [expr {$sram_x0 - $macro_halo}]]
set strip_rows(east) [list [expr {$sram_x1 + $macro_halo}] [expr {$column_x0 + $column_width - $macro_halo}]]
set channel_span [list [expr {$south_y + $tile_height}] $north_y]
set regions [list \
  left   $channel_span             $west_pins \
  right  $channel_span             $east_pins \
  top    $strip_rows($north_pin_strip) $north_pins \
  bottom $strip_rows(west)         $south_west_pins \
  bottom $strip_rows(east)         $south_east_pins]
foreach {edge span patterns} $regions {
  lassign $span from to
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:[format %.2f $from]-[format %.2f $to]
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Strips against their limit
# ---------------------------------------------------------------------------
# The placed pins count on their own strip, and so does any tile pin that
# faces a stack
set strip_tracks [expr {int($strip_width * $tracks_per_um)}]

set crowded 0
set facing  0
foreach side {south north} edge {bottom top} {
  lassign [strip_own_nets $edge $stack_span($side) $column_mid $tiles $macro_halo] own(west) own(east) tile_pins
  incr facing $tile_pins
  set shared $stack_nets($side)
  foreach strip {west east} {
    set nets [strip_net_count $shared $own($strip)]
    set share [expr {double($nets) / $strip_tracks}]
    puts [format "Strip %s of the %s stack: %d nets (%d SRAM nets of %d, %d own) on %d tracks of %.1f um, %.0f%% (limit %.0f%%)" \
      $strip $side $nets [expr {int(ceil($shared / 2.0))}] $shared $own($strip) $strip_tracks $strip_width \
      [expr {100 * $share}] [expr {100 * $strip_limit}]]
    if {$share > $strip_limit} {
      incr crowded
    }
  }
}
puts "Tile pins facing an SRAM stack: $facing"
if {$facing} {
  error "$facing tile pins face an SRAM stack"
}
if {$crowded} {
  error "$crowded strips beside the SRAM stacks exceed [expr {round(100 * $strip_limit)}]% of their tracks"
}

set_routing_layers -signal $signal_layers -clock $signal_layers
