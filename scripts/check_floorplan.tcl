# ===========================================================================
# check_floorplan.tcl: placed level against floorplan and scan targets
# ===========================================================================

set level $::env(LEVEL)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {name pass detail} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr ::failures
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Targets
set utilization_tolerance 0.04
set tile_sram_orient      R0
set upper_orient          R0
set lower_orient          MX
set die_area_limit        15.5e6
set aspect_range          {1.8 2.3}
set column_density_limit  0.40

set macros {}
set cells  {}
set tiles  {}
set srams  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Center column and SRAM pairs
if {$level eq "top"} {
  set column_x0 [$core xMin]
  set column_x1 [$core xMax]
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
      set column_x0 [expr {max($column_x0, [$box xMax])}]
    } else {
      set column_x1 [expr {min($column_x1, [$box xMin])}]
    }
  }
  set column_mid [microns [expr {($column_x0 + $column_x1) / 2.0}]]

  set paired {}
  set unmatched {}
  set pairs {}
  foreach side {north south} {
    set stack($side) {}
    foreach pair [set ${side}_pairs] {
      set found {}
      foreach pattern $pair {
        set matches {}
        foreach sram $srams {
          if {[string match $pattern [$sram getName]]} {
            lappend matches $sram
          }
        }
        if {[llength $matches] != 1} {
          lappend unmatched "$pattern matches [llength $matches] SRAMs"
        }
        lappend found [lindex $matches 0]
      }
      if {"" ni $found} {
        lappend pairs $found
        lappend paired {*}$found
        lappend stack($side) {*}$found
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$used / ([$core dx] * double([$core dy]))}]
if {$level eq "tile"} {
  verdict utilization [expr {abs($placed - $utilization) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%% +- %.0f points" [expr {100 * $placed}] \
      [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  verdict utilization 1 [format "%.1f%%, no target at this level" [expr {100 * $placed}]]
}

# ---------------------------------------------------------------------------
# Macro keep-outs
# ---------------------------------------------------------------------------
# The top's tiles keep only the channel gap above and below, from the rows
# in the channels between them, since they have no pins on those edges
set intruders 0
set overlaps  0
set outside   0
foreach macro $macros {
  set halo_x [expr {round($macro_halo * $dbu) - 1}]
  set halo_y $halo_x
  if {$macro in $tiles} {
    set halo_y [expr {round($channel_gap * $dbu) - 1}]
  }
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                     [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lassign $keep_out x0 y0 x1 y1
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] \
  "$intruders cells within a macro's keep-out ($macro_halo um[expr {[llength $tiles] ? ", tiles $channel_gap um to the channels" : ""}])"
verdict macro_overlap [expr {$overlaps == 0 && $outside == 0}] "$overlaps overlapping pairs, $outside macros outside the core"

# ---------------------------------------------------------------------------
# Macro orientations
# ---------------------------------------------------------------------------
set wrong {}
if {$level eq "tile"} {
  foreach macro $macros {
    if {[$macro getOrient] ne $tile_sram_orient} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
} else {
  foreach tile $tiles {
    regexp {(\d+)$} [$tile getName] -> index
    set expected [lindex $tile_orients $index]
    if {[$tile getOrient] ne $expected} {
      lappend wrong "[$tile getName] [$tile getOrient] (expected $expected)"
    }
  }
  foreach pair $pairs {
    foreach sram $pair expected [list $upper_orient $lower_orient] {
      if {[$sram getOrient] ne $expected} {
        lappend wrong "[$sram getName] [$sram getOrient] (expected $expected)"
      }
    }
  }
  foreach sram $srams {
    if {$sram ni $paired} {
      lappend wrong "[$sram getName] in no pair"
    }
  }
  lappend wrong {*}$unmatched
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros as planned"}]

# ---------------------------------------------------------------------------
# SRAM pairs
# ---------------------------------------------------------------------------
# The pin edge is the one that holds most of the SRAM's signal pins
proc sram_pin_edge {inst} {
  set box [$inst getBBox]
  set count [dict create bottom 0 top 0 left 0 right 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} {
      dict incr count bottom
    } elseif {[$pin yMax] == [$box yMax]} {
      dict incr count top
    } elseif {[$pin xMin] == [$box xMin]} {
      dict incr count left
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr count right
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

if {$level eq "top"} {
  foreach sram $srams {
    set pin_edge_of_sram($sram) [sram_pin_edge $sram]
  }

  # The floorplan rounds the upper SRAM of a south pair to the nearest row,
  # so its band can come out up to half a row short
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set faults $unmatched
  set bands  {}
  foreach pair $pairs {
    lassign $pair upper lower
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set band [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    lappend bands [format %.1f $band]
    if {$pin_edge_of_sram($upper) ne "bottom" || $pin_edge_of_sram($lower) ne "top"} {
      lappend faults "[$upper getName] pins $pin_edge_of_sram($upper) over [$lower getName] pins $pin_edge_of_sram($lower)"
    }
    if {$band < $pair_band - $row_height / 2 || [$upper_box xMin] >= [$lower_box xMax] || [$lower_box xMin] >= [$upper_box xMax]} {
      lappend faults "[$upper getName] not above [$lower getName] across the band"
    }
  }
  verdict sram_pairs [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "[llength $pairs] pairs face each other across bands of [join $bands {, }] um ($pair_band um to the nearest row)"}]

  # Nearest SRAM beyond each pin edge
  set faults {}
  foreach sram $srams {
    set box  [$sram getBBox]
    set edge $pin_edge_of_sram($sram)
    set nearest  ""
    set distance ""
    foreach other $srams {
      set other_box [$other getBBox]
      set beside_x [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
      set beside_y [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
      switch $edge {
        bottom { set gap [expr {$beside_x ? [$box yMin] - [$other_box yMax] : -1}] }
        top    { set gap [expr {$beside_x ? [$other_box yMin] - [$box yMax] : -1}] }
        left   { set gap [expr {$beside_y ? [$box xMin] - [$other_box xMax] : -1}] }
        right  { set gap [expr {$beside_y ? [$other_box xMin] - [$box xMax] : -1}] }
      }
      if {$other ne $sram && $gap >= 0 && ($distance eq "" || $gap < $distance)} {
        set nearest  $other
        set distance $gap
      }
    }
    set facing_edge [dict get {bottom top top bottom left right right left} $edge]
    if {$nearest ne "" && $pin_edge_of_sram($nearest) ne $facing_edge} {
      lappend faults "[$sram getName] faces the back of [$nearest getName]"
    }
  }
  verdict sram_facing [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "no SRAM pin edge faces the back of another SRAM"}]
}

# ---------------------------------------------------------------------------
# Channels between tiles
# ---------------------------------------------------------------------------
# Tiles that share a side of the column stand one above the other
if {$level eq "top"} {
  set channel_limit 40.0
  set gaps {}
  foreach a $tiles {
    foreach b $tiles {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a yMax] <= [$box_b yMin] && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]} {
        lappend gaps [expr {([$box_b yMin] - [$box_a yMax]) / double($dbu)}]
      }
    }
  }
  verdict channels [expr {[llength $gaps] == 2 && [tcl::mathfunc::max {*}$gaps] <= $channel_limit}] \
    "[llength $gaps] channels of [join [lmap gap $gaps {format %.1f $gap}] {, }] um, at most $channel_limit um"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
if {$level eq "top"} {
  set die_width  [microns [$die dx]]
  set die_height [microns [$die dy]]
  set die_area   [expr {$die_width * $die_height}]
  set aspect     [expr {$die_width / $die_height}]
  lassign $aspect_range aspect_min aspect_max
  verdict outline [expr {$die_area <= $die_area_limit && $aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "die %.2f x %.2f um, %.0f um2 (at most %.0f), %.2f:1 west to east (%.1f to %.1f)" \
      $die_width $die_height $die_area $die_area_limit $aspect $aspect_min $aspect_max]
}

# ---------------------------------------------------------------------------
# Column density
# ---------------------------------------------------------------------------
# The density is a target of the final database, which FINAL_DB names, and
# a missing one fails. Without FINAL_DB the placed cells are held to the
# limit, which can only understate the final figure, because the later
# stages add cells to the column.
proc column_cell_area {column_block x0 x1} {
  set area 0.0
  foreach inst [$column_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$center >= $x0 && $center < $x1} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

if {$level eq "top"} {
  set column_area [expr {[microns [expr {$column_x1 - $column_x0}]] * [microns [$core dy]]}]
  set free_area $column_area
  foreach sram $srams {
    set box [$sram getBBox]
    set free_area [expr {$free_area - ([microns [$box getDX]] + 2 * $macro_halo) * ([microns [$box getDY]] + 2 * $macro_halo)}]
  }
  set counted_on "placed database, no FINAL_DB given"
  set cell_area [column_cell_area $block $column_x0 $column_x1]
  if {[info exists ::env(FINAL_DB)]} {
    set counted_on "final database $::env(FINAL_DB)"
    set cell_area 0.0
    if {[file exists $::env(FINAL_DB)]} {
      set final_db [odb::dbDatabase_create]
      odb::read_db $final_db $::env(FINAL_DB)
      set cell_area [column_cell_area [[$final_db getChip] getBlock] $column_x0 $column_x1]
    } else {
      set counted_on "$::env(FINAL_DB) not found"
    }
  }
  set density [expr {$cell_area / $free_area}]
  verdict column_density [expr {$density >= $column_density_limit}] \
    [format "%.1f%% of %.0f um2 free (%.0f um2 of cells), at least %.0f%%, %s" [expr {100 * $density}] \
      $free_area $cell_area [expr {100 * $column_density_limit}] $counted_on]
}

# ---------------------------------------------------------------------------
# Strips beside the SRAM stacks
# ---------------------------------------------------------------------------
# The placed top counts more stack nets than its floorplan did, because
# placement buffers the bit mask nets that the banks share
if {$level eq "top"} {
  source flow/top/strips.tcl
  set widest 0.0
  foreach sram $srams {
    set widest [expr {max($widest, [microns [[$sram getMaster] getWidth]])}]
  }
  set strip_width  [expr {([microns [expr {$column_x1 - $column_x0}]] - $widest) / 2.0}]
  set strip_tracks [expr {int($strip_width * [strip_tracks_per_um])}]
  set counts  {}
  set crowded 0
  set facing  0
  foreach side {south north} edge {bottom top} {
    set low  [$core yMax]
    set high [$core yMin]
    foreach sram $stack($side) {
      set low  [expr {min($low, [[$sram getBBox] yMin])}]
      set high [expr {max($high, [[$sram getBBox] yMax])}]
    }
    set stack_span($side) [list [microns $low] [microns $high]]
    set shared [stack_net_count $stack($side)]
    lassign [strip_own_nets $edge $stack_span($side) $column_mid $tiles $macro_halo] own(west) own(east) tile_pins
    incr facing $tile_pins
    foreach strip {west east} {
      set nets [strip_net_count $shared $own($strip)]
      lappend counts [format "%s %s %d (%.0f%%)" $side $strip $nets [expr {100.0 * $nets / $strip_tracks}]]
      if {double($nets) / $strip_tracks > $strip_limit} {
        incr crowded
      }
    }
  }
  verdict strip_counts [expr {$crowded == 0}] \
    [format "%s nets on %d tracks of %.1f um, at most %.0f%%" [join $counts {, }] $strip_tracks $strip_width [expr {100 * $strip_limit}]]
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
proc pin_edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMax] >= [$::die xMax]} { return right }
  if {[$box xMin] <= [$::die xMin]} { return left }
  if {[$box yMax] >= [$::die yMax]} { return top }
  if {[$box yMin] <= [$::die yMin]} { return bottom }
  return inside
}

proc pin_layer_of {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set misplaced {}
set outside_span {}
if {$level eq "tile"} {
  set span_top [expr {[$core yMin] + round($pin_span * $dbu)}]
  set previous_bottom [$die yMax]
  foreach {group patterns} $pin_groups {
    set low  [$die yMax]
    set high [$die yMin]
    foreach bterm [$block getBTerms] {
      if {[matches_any [$bterm getName] $patterns]} {
        set edge [pin_edge_of $bterm]
        set layer [pin_layer_of $bterm]
        if {$edge ne $pin_edge || $layer ni $pin_layers} {
          lappend misplaced "[$bterm getName] on $edge $layer"
        }
        set box [$bterm getBBox]
        set low  [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
        if {[$box yMin] < [$core yMin] || [$box yMax] > $span_top} {
          lappend outside_span [$bterm getName]
        }
      }
    }
    if {$high > $previous_bottom} {
      lappend misplaced "group $group out of order"
    }
    set previous_bottom $low
  }
} else {
  foreach edge {left right top bottom} patterns [list $west_pins $east_pins $north_pins $south_pins] {
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
          set found [pin_edge_of $bterm]
          if {$found ne $edge} {
            lappend misplaced "[$bterm getName] on $found, expected $edge"
          }
        }
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]" : "every pin on its interface's edge"}]

if {$level eq "tile"} {
  verdict pin_span [expr {[llength $outside_span] == 0}] \
    [expr {[llength $outside_span] ? "[llength $outside_span] pins outside: [join [lrange $outside_span 0 4] {, }]" : "every interface pin within $pin_span um of the channel corner"}]
}

# Pin regions
# West and east pins stand in the channel between the tiles of their side,
# north and south pins over the rows of a strip, clear of the halos. A pin
# is where its center is, as for the pin placer's regions.
proc bterms_of {patterns} {
  set found {}
  foreach port [get_ports -quiet $patterns] {
    set bterm [$::block findBTerm [get_full_name $port]]
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

if {$level eq "top"} {
  set halo [expr {round($macro_halo * $dbu)}]
  foreach side {west east} {
    set channel_from [$core yMax]
    set channel_to   [$core yMin]
    foreach tile $tiles {
      set box [$tile getBBox]
      if {([$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]) == ($side eq "west")} {
        set channel_from [expr {min($channel_from, [$box yMax])}]
        set channel_to   [expr {max($channel_to, [$box yMin])}]
      }
    }
    set channel_span($side) [list $channel_from $channel_to]
  }
  foreach side {north south} {
    set stack_x0 $column_x1
    set stack_x1 $column_x0
    foreach sram $stack($side) {
      set stack_x0 [expr {min($stack_x0, [[$sram getBBox] xMin])}]
      set stack_x1 [expr {max($stack_x1, [[$sram getBBox] xMax])}]
    }
    set strip_span($side,west) [list [expr {$column_x0 + $halo}] [expr {$stack_x0 - $halo}]]
    set strip_span($side,east) [list [expr {$stack_x1 + $halo}] [expr {$column_x1 - $halo}]]
  }
  set regions [list \
    y $channel_span(west)                   $west_pins \
    y $channel_span(east)                   $east_pins \
    x $strip_span(north,$north_pin_strip)   $north_pins \
    x $strip_span(south,west)               $south_west_pins \
    x $strip_span(south,east)               $south_east_pins]
  set astray {}
  set placed_pins 0
  foreach {axis span patterns} $regions {
    lassign $span from to
    foreach bterm [bterms_of $patterns] {
      incr placed_pins
      set box [$bterm getBBox]
      set center [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2.0}]
      if {$center < $from || $center > $to} {
        lappend astray "[$bterm getName] at $axis [format %.2f [microns $center]]"
      }
    }
  }
  verdict pin_regions [expr {[llength $astray] == 0 && $placed_pins > 0}] \
    [expr {[llength $astray] ? "[llength $astray] outside their region: [join [lrange $astray 0 4] {, }]" : "$placed_pins pins in their channels and strips"}]
  verdict tile_pins_facing [expr {$facing == 0}] "$facing tile signal pins within an SRAM stack's span and halo"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set tech [ord::get_db_tech]
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$signal_layers eq "Metal2-Metal5" && "$lowest-$highest" eq "Metal2-Metal5"}] \
  "flow setting $signal_layers, database $lowest-$highest"

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
set plain 0
set scan  0
set loose 0
set scan_enable [[$block findBTerm scan_en] getNet]
# The walk stops at 1,000 buffers, against a loop
proc driven_from_port {net port_net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set checked {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    set net [[$cell findITerm SCE] getNet]
    if {$net eq "NULL"} {
      incr loose
    } elseif {![dict exists $checked $net]} {
      dict set checked $net [driven_from_port $net $scan_enable]
    }
    if {$net ne "NULL" && ![dict get $checked $net]} {
      incr loose
    }
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0 && $loose == 0}] \
  "$scan scan flops, $plain plain flops or latches, $loose shift enables not from scan_en"

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND} || [llength [$net getSWires]] == 0} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $unconnected] == 0}] \
  [expr {[llength $unconnected] ? "[llength $unconnected] unconnected: [join [lrange $unconnected 0 4] {, }]" : "every supply pin on a gridded supply net"}]

puts "check_floorplan $level: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
