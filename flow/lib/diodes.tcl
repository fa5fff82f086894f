# ===========================================================================
# diodes.tcl: protection diodes at hard edges
# ===========================================================================

# The tile's abstract carries no antenna values, and check_antennas sees
# neither the gates behind its pins nor the metal inside a macro. A diode
# goes beside each input of a macro, beside each gate that a tile output
# or a level input drives, and the route then joins it on a low metal
# whatever layers the net takes. Sourced before global routing.

set diode_block  [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_dbu    [$diode_block getDbUnitsPerMicron]
set diode_clear  [expr {round(($macro_halo + 2.0) * $diode_dbu)}]

# A pin held by a tie cell needs none: repair_tie_fanout gave it a tie of
# its own beside it, whose output diffusion protects it as a diode would
proc signal_iterm {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
      return 0
    }
  }
  return 1
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gate pins by name, each with the point its diode starts from
set diode_sites [dict create]

# Gates behind the level's inputs
foreach bterm [$diode_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set diode_sites [$iterm getName] [list $iterm {*}[iterm_center $iterm]]
    }
  }
}

# Macro inputs, from the nearest point outside the halo, and the gates
# that a tile's outputs drive
foreach inst [$diode_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![signal_iterm $iterm]} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [iterm_center $iterm] x y
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set x [expr {[$box xMin] - $diode_clear}] }
        1 { set x [expr {[$box xMax] + $diode_clear}] }
        2 { set y [expr {[$box yMin] - $diode_clear}] }
        3 { set y [expr {[$box yMax] + $diode_clear}] }
      }
      dict set diode_sites [$iterm getName] [list $iterm $x $y]
    } elseif {[$iterm getIoType] eq "OUTPUT" && [$master getName] in $hard_blocks} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getIoType] eq "INPUT" && ![[[$sink getInst] getMaster] isBlock]} {
          dict set diode_sites [$sink getName] [list $sink {*}[iterm_center $sink]]
        }
      }
    }
  }
}

# Only the diodes move in the legalization
set held {}
foreach inst [$diode_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set core [$diode_block getCoreArea]
set count 0
dict for {name site} $diode_sites {
  lassign $site iterm x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode_master getHeight]))}]
  set diode [odb::dbInst_create $diode_block $diode_master "edge_diode_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr count
}
puts "Edge diodes: $count"

global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
