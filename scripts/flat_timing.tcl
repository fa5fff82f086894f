# ===========================================================================
# flat_timing.tcl: block timing with the tiles' own netlists
# ===========================================================================

set failures 0

proc verdict {name pass detail} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr ::failures
  }
}

set start [clock seconds]
source scripts/flat_design.tcl
set title "$mode $corner"
set scene [sta::find_scene $corner]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver without a load needs no parasitics (the tree's dummy loads, unused
# SRAM outputs and unused address bits), so only loaded drivers count
if {$top_spef eq "" || $tile_spef eq ""} {
  verdict "parasitics $title" 0 "no SPEF given for the top or the tile"
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unloaded 0
  set loaded   {}
  set listed   0
  foreach line [split $text "\n"] {
    if {[regexp {unannotated drivers} $line]} {
      set listed [regexp {^Found \d+ unannotated} $line]
      continue
    }
    if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set edges [[lindex [$pin vertices] end] out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  verdict "parasitics $title" [expr {[llength $loaded] == 0}] \
    [format "%d loaded drivers without parasitics%s, %d drivers without a load left out" \
      [llength $loaded] [expr {[llength $loaded] ? ", e.g. [lindex $loaded 0]" : ""}] $unloaded]
}

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
set figures [dict create]
foreach {check delay} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
  dict set figures $check [list $wns $tns]
  verdict "$check $title" [expr {$wns >= 0.0}] [format "WNS %.3f ns, TNS %.1f ns" $wns $tns]
}

# ---------------------------------------------------------------------------
# Paths across a tile boundary
# ---------------------------------------------------------------------------
# Each part of a path is named by the tile that holds it, or top
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set name [get_full_name $pin]
  return [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
}

# The worst paths anywhere come first, then those across the boundary
set boundary [get_pins -of_objects $tiles]
set path_count 10
foreach {check delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    set from  [get_property $end startpoint]
    set to    [get_property $end endpoint]
    puts [format "INFO worst %s path %s: slack %.3f ns from %s (%s) to %s (%s)" $check $title \
      [get_property $end slack] [get_full_name $from] [owner $from] [get_full_name $to] [owner $to]]
  }
  # In shift every flop is on scan_clk, and this search had not ended after
  # two hours, so shift lists the worst paths alone
  if {$::env(MODE) eq "shift"} {
    puts "INFO $check path $title: paths across the tile boundary not listed in shift"
    continue
  }
  set ends [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set from  [get_property $end startpoint]
    set to    [get_property $end endpoint]
    set clock [get_property $end endpoint_clock]
    puts [format "INFO %s path %s: slack %.3f ns from %s (%s) to %s (%s) on %s" $check $title \
      [get_property $end slack] [get_full_name $from] [owner $from] \
      [get_full_name $to] [owner $to] [expr {$clock eq "NULL" ? "no clock" : [get_name $clock]}]]
  }
  if {![llength $ends]} {
    puts "INFO $check path $title: no constrained path crosses a tile boundary"
  }
}

# ---------------------------------------------------------------------------
# Figures by the tile's Liberty views
# ---------------------------------------------------------------------------
# The routed flow times the top with the tile as a Liberty cell and the tile
# on its own. Their figures are set beside the flat ones where they exist.
foreach {level report} [list top $::env(TOP_REPORT) tile $::env(TILE_REPORT)] {
  set line ""
  if {[file exists $report]} {
    set handle [open $report]
    foreach candidate [split [read $handle] "\n"] {
      if {[regexp "^REPORT $level \\S+ $mode $corner " $candidate]} {
        set line $candidate
      }
    }
    close $handle
  }
  if {![regexp {setup_wns_ns (\S+) .*hold_wns_ns (\S+)} $line -> setup hold]} {
    puts "INFO by Liberty $level $title: no figures in $report"
    continue
  }
  puts [format "INFO by Liberty %s %s: setup WNS %.3f ns against %.3f flat, hold WNS %.3f ns against %.3f flat" \
    $level $title $setup [lindex [dict get $figures setup] 0] $hold [lindex [dict get $figures hold] 0]]
}

puts "INFO run time $title: [expr {[clock seconds] - $start}] s"
puts "$failures failed"
if {$failures > 0} {
  exit 1
}
