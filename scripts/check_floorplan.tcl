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
set north_orient          R0
set south_orient          MX

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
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
# The top's tiles keep the channel gap from the rows between them, since
# they have no pins on those edges
set intruders 0
set overlaps  0
set outside   0
foreach macro $macros {
  set halo_um $macro_halo
  if {[info exists channel_gap] && [[$macro getMaster] getName] in $hard_blocks} {
    set halo_um $channel_gap
  }
  set halo [expr {round($halo_um * $dbu) - 1}]
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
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
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within a macro's keep-out ($macro_halo um, tiles [expr {[info exists channel_gap] ? $channel_gap : $macro_halo}] um)"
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
  foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] in $hard_blocks} {
      regexp {(\d+)$} $name -> index
      set expected [lindex $tile_orients $index]
    } elseif {[matches_any $name $north_srams]} {
      set expected $north_orient
    } else {
      set expected $south_orient
    }
    if {[$macro getOrient] ne $expected} {
      lappend wrong "$name [$macro getOrient] (expected $expected)"
    }
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros as planned"}]

# ---------------------------------------------------------------------------
# Channels between tiles
# ---------------------------------------------------------------------------
# Tiles that share a side of the column stand one above the other
if {$level eq "top"} {
  set channel_limit 40.0
  set tiles [lsearch -all -inline -exact -not [lmap macro $macros {
    expr {[[$macro getMaster] getName] in $hard_blocks ? $macro : ""}}] ""]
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
if {$level eq "tile"} {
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
