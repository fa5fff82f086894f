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
set gate_cell     sg13g2_slgcp_1

# A buffer takes the cause of the worst hold path through it. The first
# rule that matches decides. Scan comes before the crossings, because a scan
# path between two domains needs its hold only in shift, where both ends
# are on scan_clk. An input port is named by its group (upd_*), and a
# crossing by its two clocks.
proc path_cause {end} {
  set pin   [get_property $end endpoint]
  set start [get_property $end startpoint]
  set from  [get_property $end startpoint_clock]
  set to    [get_property $end endpoint_clock]
  set from  [expr {$from eq "NULL" ? "" : [get_name $from]}]
  set to    [expr {$to eq "NULL" ? "" : [get_name $to]}]

  if {[$pin is_top_level_port]} {
    set end_cell ""
    set end_name [get_full_name $pin]
  } else {
    set end_cell [[[$pin instance] cell] name]
    set end_name [$pin port_name]
  }
  if {[$start is_top_level_port]} {
    set start_cell ""
    set start_inst ""
    set start_name [get_full_name $start]
  } else {
    set start_cell [[[$start instance] cell] name]
    set start_inst [get_full_name [$start instance]]
    set start_name [$start port_name]
  }

  if {$end_cell in $::memory_macros} {
    return sram
  }
  if {$end_name eq "SCD" || $end_cell eq "sg13g2_dllrq_1" || [string match scan_* $end_name] || [string match scan_* $start_name]} {
    return scan
  }
  if {$start_cell eq ""} {
    return "input [lindex [split $start_name _] 0]_*"
  }
  if {$from ne "" && $to ne "" && $from ne $to} {
    return "crossing $from to $to"
  }
  if {$start_cell in $::hard_blocks} {
    return "from tile"
  }
  if {$end_cell in $::hard_blocks} {
    return "into tile"
  }
  if {[regexp {_sync\.[^.]+$} $start_inst]} {
    return synchronizer
  }
  if {$end_name eq "RESET_B"} {
    return reset
  }
  if {$end_cell eq ""} {
    return "output [lindex [split $end_name _] 0]_*"
  }
  if {$end_cell eq $::gate_cell && $end_name eq "GATE"} {
    return "clock-gate enable"
  }
  if {$from ne "" && $from eq $to} {
    return "register to register"
  }
  return "other paths"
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
# Rows follow the kind of cause, and a buffer without a timed path is a row
# of its own. The gate enables' row is printed even when empty, because no
# buffer is expected there.
set kinds {sram scan input tile crossing from into synchronizer reset output clock-gate register other no}
proc cause_order {labels} {
  set ranked [lmap label $labels {format "%02d %s" [lsearch -exact $::kinds [lindex $label 0]] $label}]
  return [lmap entry [lsort $ranked] {string range $entry 3 end}]
}

proc cause_row {scope label count area base {note ""}} {
  puts [format "INFO hold %-6s %-30s %5d cells %8.0f um2 %7.3f%%%s" $scope $label $count $area \
    [expr {100.0 * $area / $base}] $note]
}

foreach name $unclassified {
  dict set cause $name "no timed path"
}
set causes    [dict create "clock-gate enable" {0 0.0}]
set slacks    [dict create]
set hold_area 0.0
dict for {name label} $cause {
  set area [dict get $holds $name]
  set hold_area [expr {$hold_area + $area}]
  if {![dict exists $causes $label]} {
    dict set causes $label [list 0 0.0]
  }
  lassign [dict get $causes $label] count sum
  dict set causes $label [list [incr count] [expr {$sum + $area}]]
  if {[dict exists $worst $name]} {
    set slack [dict get $worst $name]
    if {![dict exists $slacks $label] || $slack < [dict get $slacks $label]} {
      dict set slacks $label $slack
    }
  }
}

foreach label [cause_order [dict keys $causes]] {
  lassign [dict get $causes $label] count area
  set slack [expr {[dict exists $slacks $label] ? [format "%+.3f ns" [dict get $slacks $label]] : "none"}]
  cause_row $level $label $count $area $cell_area ", worst slack $slack"
}

# Cell limits by cause, for the bad cases
if {[info exists ::env(CAUSE_LIMITS)]} {
  dict for {label limit} $::env(CAUSE_LIMITS) {
    set count [expr {[dict exists $causes $label] ? [lindex [dict get $causes $label] 0] : 0}]
    verdict "hold cause $level" [expr {$count <= $limit}] "$label holds $count cells, limit $limit"
  }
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
  puts $handle [list cell_area $cell_area hold_area $hold_area causes $causes database $::env(DB)]
  close $handle
} else {
  if {![file exists $summary]} {
    verdict "hold area as placed" 0 "no tile figures in $summary"
  } elseif {[catch {
    set handle [open $summary]
    set tile [read $handle]
    close $handle
    set tile_cells  [dict get $tile cell_area]
    set tile_holds  [dict get $tile hold_area]
    set tile_causes [dict get $tile causes]
    dict for {label entry} $tile_causes {
      lassign $entry count area
      if {![string is integer -strict $count] || ![string is double -strict $area]} {
        error "cause $label"
      }
    }
  }]} {
    verdict "hold area as placed" 0 "tile figures in $summary cannot be read"
  } elseif {$copies == 0} {
    verdict "hold area as placed" 0 "the top places no trk_tile"
  } else {
    set placed_cells [expr {$cell_area + $copies * $tile_cells}]
    set placed_holds [expr {$hold_area + $copies * $tile_holds}]

    # Causes of both levels, the tile's port causes kept apart from the
    # top's own ports
    set placed [dict create]
    dict for {label entry} $causes {
      lassign $entry count area
      dict set placed $label [list $count $area]
    }
    dict for {label entry} $tile_causes {
      lassign $entry count area
      if {[lindex $label 0] in {input output}} {
        set label "tile $label"
      }
      set count [expr {$copies * $count}]
      set area  [expr {$copies * $area}]
      if {[dict exists $placed $label]} {
        lassign [dict get $placed $label] top_count top_area
        set count [expr {$count + $top_count}]
        set area  [expr {$area + $top_area}]
      }
      dict set placed $label [list $count $area]
    }
    foreach label [cause_order [dict keys $placed]] {
      lassign [dict get $placed $label] count area
      cause_row placed $label $count $area $placed_cells
    }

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
