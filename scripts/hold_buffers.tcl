# ===========================================================================
# hold_buffers.tcl: hold-buffer area by cause against its budget
# ===========================================================================

set level    $::env(LEVEL)
set failures 0

proc verdict {name pass detail} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr ::failures
  }
}

# Budget as a share of the standard-cell area
set budget 0.08

# ---------------------------------------------------------------------------
# Database and timing as the hold repair saw it
# ---------------------------------------------------------------------------
# The repair ran in the functional mode with the test controls free, so the
# scan paths are timed on the functional clocks here too. Hold binds at the
# fast corner.
set corner_roles {fast}
source flow/lib/setup.tcl
set_thread_count 4
set spef $::env(SPEF)
foreach file [list $::env(DB) $spef] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
read_db $::env(DB)
if {[info exists ::env(HOLD_EDIT)] && $::env(HOLD_EDIT) ne ""} {
  source $::env(HOLD_EDIT)
}
if {$spef ne ""} {
  read_spef $spef
} else {
  setup_layers
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Standard cells and hold buffers
# ---------------------------------------------------------------------------
# repair_timing -hold names its cells hold<N>. Fill is no standard-cell area
# of its own, so it is left out of the budget's base.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set holds      [dict create]
set not_buffer {}
set copies     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "trk_tile"} {
      incr copies
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set holds [$inst getName] $area
    if {![[get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      lappend not_buffer "[$inst getName] ([$master getName])"
    }
  }
}
verdict "hold cells $level" [expr {[llength $not_buffer] == 0}] \
  [format "%d cells named hold<N>, %d of them not a buffer%s" [dict size $holds] [llength $not_buffer] \
    [expr {[llength $not_buffer] ? ", e.g. [lindex $not_buffer 0]" : ""}]]

# ---------------------------------------------------------------------------
# Cause of each hold buffer
# ---------------------------------------------------------------------------
set memory_macros [concat $sram_macros $block_macros]

# A buffer takes the cause of the worst hold path through it: an SRAM input,
# a scan path (scan input, lockup latch, scan port), a crossing between two
# clocks, or other. That order decides a path with two causes, because a
# scan path between two domains needs its hold only in shift, where both
# ends are on scan_clk.
proc path_cause {end} {
  set pin   [get_property $end endpoint]
  set start [get_property $end startpoint]
  set from  [get_property $end startpoint_clock]
  set to    [get_property $end endpoint_clock]
  set port  [expr {[$start is_top_level_port] ? "port" : "register"}]
  if {[$pin is_top_level_port]} {
    set cell ""
    set name [get_full_name $pin]
  } else {
    set cell [[[$pin instance] cell] name]
    set name [$pin port_name]
  }
  if {$cell in $::memory_macros} {
    return [list sram $port]
  }
  if {$name eq "SCD" || $cell eq "sg13g2_dllrq_1" || [string match scan_* $name]} {
    return [list scan $port]
  }
  if {$from ne "NULL" && $to ne "NULL" && [get_name $from] ne [get_name $to]} {
    return [list crossing $port]
  }
  return [list other $port]
}

set cause [dict create]
set worst [dict create]

# One search through every hold buffer finds most of them on the worst
# path of some endpoint. Each buffer that it misses gets a search of its
# own.
proc assign {end names} {
  set slack [get_property $end slack]
  foreach name $names {
    if {![dict exists $::worst $name] || $slack < [dict get $::worst $name]} {
      dict set ::worst $name $slack
      dict set ::cause $name [path_cause $end]
    }
  }
}

if {[dict size $holds]} {
  set outputs [get_pins [lmap name [dict keys $holds] {string cat $name /X}]]
  foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    set names {}
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port] && [regexp {^(hold\d+)/X$} [get_full_name $pin] -> name]} {
        lappend names $name
      }
    }
    assign $end $names
  }
}
set searched 0
dict for {name area} $holds {
  if {![dict exists $cause $name]} {
    incr searched
    foreach end [find_timing_paths -path_delay min -through [get_pins $name/X] -group_path_count 1] {
      assign $end [list $name]
    }
  }
}

set unclassified {}
foreach name [dict keys $holds] {
  if {![dict exists $cause $name]} {
    lappend unclassified $name
  }
}
verdict "hold causes $level" [expr {[llength $unclassified] == 0}] \
  [format "%d of %d hold buffers on a timed hold path (%d by a search of their own)%s" \
    [expr {[dict size $holds] - [llength $unclassified]}] [dict size $holds] $searched \
    [expr {[llength $unclassified] ? ", none through [lindex $unclassified 0]" : ""}]]

# ---------------------------------------------------------------------------
# Area by cause and by level
# ---------------------------------------------------------------------------
set hold_area 0.0
foreach kind {sram crossing scan other} {
  set count 0
  set ports 0
  set area  0.0
  dict for {name entry} $cause {
    if {[lindex $entry 0] eq $kind} {
      incr count
      set area [expr {$area + [dict get $holds $name]}]
      if {[lindex $entry 1] eq "port"} {
        incr ports
      }
    }
  }
  set hold_area [expr {$hold_area + $area}]
  puts [format "INFO hold %s %s: %d buffers, %.0f um2, %.3f%% of the standard cells, %d on paths from input ports" \
    $level $kind $count $area [expr {100.0 * $area / $cell_area}] $ports]
}
foreach name $unclassified {
  set hold_area [expr {$hold_area + [dict get $holds $name]}]
}

verdict "hold area $level" [expr {$hold_area <= $budget * $cell_area}] \
  [format "%.0f um2 in %d buffers, %.2f%% of %.0f um2 of standard cells, limit %.0f%%" \
    $hold_area [dict size $holds] [expr {100.0 * $hold_area / $cell_area}] $cell_area [expr {100 * $budget}]]

# ---------------------------------------------------------------------------
# Block as placed
# ---------------------------------------------------------------------------
# The tile's run leaves its figures for the top's run, which adds one set
# for every tile instance that it places
set summary $::env(TILE_SUMMARY)
if {$level eq "tile"} {
  set handle [open $summary w]
  puts $handle [list cell_area $cell_area hold_area $hold_area database $::env(DB)]
  close $handle
} else {
  if {![file exists $summary]} {
    verdict "hold area as placed" 0 "no tile figures in $summary"
  } elseif {[catch {
    set handle [open $summary]
    set tile [read $handle]
    close $handle
    set tile_cells [dict get $tile cell_area]
    set tile_holds [dict get $tile hold_area]
  }]} {
    verdict "hold area as placed" 0 "tile figures in $summary cannot be read"
  } elseif {$copies == 0} {
    verdict "hold area as placed" 0 "the top places no trk_tile"
  } else {
    set placed_cells [expr {$cell_area + $copies * $tile_cells}]
    set placed_holds [expr {$hold_area + $copies * $tile_holds}]
    verdict "hold area as placed" [expr {$placed_holds <= $budget * $placed_cells}] \
      [format "%.0f um2 (top %.0f, %d x tile %.0f), %.2f%% of %.0f um2 of standard cells, limit %.0f%%" \
        $placed_holds $hold_area $copies $tile_holds [expr {100.0 * $placed_holds / $placed_cells}] \
        $placed_cells [expr {100 * $budget}]]
  }
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
