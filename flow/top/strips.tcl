# ===========================================================================
# strips.tcl: net counts of the strips beside the SRAM stacks
# ===========================================================================

source flow/lib/layers.tcl

# Vertical tracks per um
proc strip_tracks_per_um {} {
  set tech [[ord::get_db] getTech]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks_per_um 0.0
  foreach layer {Metal2 Metal4} {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
    set tracks_per_um [expr {$tracks_per_um + (1.0 - [dict get $::layer_adjustments $layer]) / $pitch}]
  }
  return $tracks_per_um
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
      return ""
    }
  }
  return $net
}

# Signal nets of a stack's SRAMs
proc stack_net_count {srams} {
  set sram_nets [dict create]
  foreach inst $srams {
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net ne ""} {
        dict set sram_nets [$net getName] 1
      }
    }
  }
  return [dict size $sram_nets]
}

# Own nets of the west and east strips, and the tile pins among them
proc strip_own_nets {edge span column_mid tiles halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $span from to
  set own(west) 0
  set own(east) 0
  set facing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set y_um [expr {double($y) / $dbu}]
    if {$found && (($edge eq "bottom" && $y_um < $from) || ($edge eq "top" && $y_um > $to))} {
      incr own([expr {double($x) / $dbu < $column_mid ? "west" : "east"}])
    }
  }
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {[signal_net $iterm] eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set y_um [expr {double($y) / $dbu}]
      if {$y_um >= $from - $halo && $y_um <= $to + $halo} {
        incr own([expr {double($x) / $dbu < $column_mid ? "west" : "east"}])
        incr facing
      }
    }
  }
  return [list $own(west) $own(east) $facing]
}

# Half the stack's nets and the strip's own
proc strip_net_count {stack_nets own} {
  return [expr {int(ceil($stack_nets / 2.0)) + $own}]
}
