# ===========================================================================
# clock_trees.tcl: skew and insertion delay by clock domain
# ===========================================================================

set level    $::env(LEVEL)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set failures 0

proc verdict {name pass detail} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr ::failures
  }
}

# Targets by level
set skew_limit(tile)      0.6
set insertion_limit(tile) 2.7
set skew_limit(flat)      0.8
set insertion_limit(flat) 5.1

# Release 1.0's latest core_clk register of the top's own, slow corner
set top_latest_limit      4.988

# ---------------------------------------------------------------------------
# Design, parasitics and constraints of one corner
# ---------------------------------------------------------------------------
# One corner per session, because several corners in one session mix their
# latencies on generated and divided clocks
if {$level eq "tile"} {
  set corner_roles [list $corner]
  source flow/lib/setup.tcl
  set_thread_count 4
  set memory_macros $sram_macros
  set spef $::env(SPEF)
  foreach file [list $::env(DB) $spef] {
    if {$file ne "" && ![file exists $file]} {
      puts "FAIL input: $file is missing"
      exit 1
    }
  }
  read_db $::env(DB)
  if {[info exists ::env(TREE_EDIT)] && $::env(TREE_EDIT) ne ""} {
    source $::env(TREE_EDIT)
  }
  if {$spef ne ""} {
    read_spef $spef
  } else {
    setup_layers
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc constraints/tile_$mode.sdc
  set_propagated_clock [all_clocks]
} elseif {$level eq "flat"} {
  source scripts/flat_design.tcl
  if {[info exists ::env(TREE_EDIT)] && $::env(TREE_EDIT) ne ""} {
    source $::env(TREE_EDIT)
  }
} else {
  puts "FAIL level: $level is neither tile nor flat"
  exit 1
}
set title "$level $mode $corner"

# ---------------------------------------------------------------------------
# Clock pins and their active edges
# ---------------------------------------------------------------------------
# A register's kind comes from its clock arcs. A clock gate drives a clock
# and is left out, since it is a node of the tree and not a sink.
proc sink_kind {vertex} {
  set kind ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set kind ""
      break
    }
    if {$role ne "combinational"} {
      set kind [list [expr {$role eq "Reg Clk to Q" ? "flop" : "latch"}] \
        [[lindex [$edge timing_arcs] 0] from_edge_name]]
    }
  }
  $edges finish
  return $kind
}

set sinks   {}
set gates   0
set missing {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $memory_macros} {
    continue
  }
  set kind [sink_kind [lindex [$pin vertices] 0]]
  if {$kind eq ""} {
    incr gates
    continue
  }
  lappend sinks [list $pin {*}$kind]
}

# The BIST clocks of the SRAMs are tied off, so only A_CLK and B_CLK count
foreach macro $memory_macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet [get_full_name $cell]/?_CLK] {
      lappend sinks [list $pin sram rise]
    }
  }
}

# ---------------------------------------------------------------------------
# Arrivals by clock
# ---------------------------------------------------------------------------
# Every arrival is the midpoint of the early and late latency of the active
# edge, so the OCV derates cancel and the figures are those of the tree
# itself. Insertion counts from the clock port with no source latency.
sta::worst_slack_cmd max
array set arrivals {}
foreach sink $sinks {
  lassign $sink pin kind edge
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict size $found]} {
    lappend missing [get_full_name $pin]
    continue
  }
  dict for {clock corners} $found {
    lappend arrivals($clock,$kind) [list [sta::time_sta_ui [dict get $corners $corner]] [get_full_name $pin]]
  }
}

verdict "clocked sinks $title" [expr {[llength $missing] == 0}] \
  [format "%d of %d register and SRAM clock pins reached by a clock%s, %d clock gates left out" \
    [expr {[llength $sinks] - [llength $missing]}] [llength $sinks] \
    [expr {[llength $missing] ? ", none at [lindex $missing 0]" : ""}] $gates]

# ---------------------------------------------------------------------------
# Skew and insertion by clock
# ---------------------------------------------------------------------------
# Skew is the spread of the flops alone. The SRAM clock pins and the lockup
# latches are clocked ahead of the flops on purpose, so they are reported
# with their lead and count in the insertion delay only.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![info exists arrivals($clock,flop)]} {
    verdict "skew $title $clock" 0 "the clock reaches no flop"
    continue
  }
  set flops  [lsort -real -index 0 $arrivals($clock,flop)]
  set first  [lindex $flops 0]
  set last   [lindex $flops end]
  set skew   [expr {[lindex $last 0] - [lindex $first 0]}]
  set mean   [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 0}]] / [llength $flops]}]
  verdict "skew $title $clock" [expr {$skew <= $skew_limit($level)}] \
    [format "%.3f ns over %d flops (%.3f ns at %s to %.3f ns at %s, mean %.3f ns), limit %.3f ns" \
      $skew [llength $flops] [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1] \
      $mean $skew_limit($level)]

  set latest $last
  foreach kind {sram latch} label {"SRAM clock pins" "lockup latches"} {
    if {![info exists arrivals($clock,$kind)]} {
      continue
    }
    set early [lsort -real -index 0 $arrivals($clock,$kind)]
    set low   [lindex $early 0 0]
    set high  [lindex $early end 0]
    puts [format "INFO early %s %s %s: %d at %.3f to %.3f ns, %.3f to %.3f ns ahead of the flops' mean" \
      $title $clock $label [llength $early] $low $high [expr {$mean - $high}] [expr {$mean - $low}]]
    if {$high > [lindex $latest 0]} {
      set latest [lindex $early end]
    }
  }
  verdict "insertion $title $clock" [expr {[lindex $latest 0] <= $insertion_limit($level)}] \
    [format "%.3f ns at %s, limit %.3f ns" [lindex $latest 0] [lindex $latest 1] $insertion_limit($level)]
}

# Gating must move no register of the top's own later than in release 1.0
if {$level eq "flat" && $mode eq "func" && $corner eq "slow"} {
  set own {}
  if {[info exists arrivals(core_clk,flop)]} {
    foreach entry $arrivals(core_clk,flop) {
      if {![string match u_tile* [lindex $entry 1]]} {
        lappend own $entry
      }
    }
  }
  if {![llength $own]} {
    verdict "top registers $title core_clk" 0 "no register of the top's own found"
  } else {
    set latest [lindex [lsort -real -index 0 $own] end]
    verdict "top registers $title core_clk" [expr {[lindex $latest 0] <= $top_latest_limit}] \
      [format "latest %.3f ns at %s over %d flops, limit %.3f ns" \
        [lindex $latest 0] [lindex $latest 1] [llength $own] $top_latest_limit]
  }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# Case analysis holds scan_en in each mode, so no mode times its switch into
# and out of shift. Here its latest arrival at any SCE pin, from 30% of the
# period outside the level, plus that pin's setup must come within one
# scan_clk period. The capture clock's insertion is not credited.
if {$mode eq "shift" && $corner eq "slow"} {
  set enable_port  [get_ports -quiet scan_en]
  set enable_clock [get_clocks -quiet scan_clk]
  set enable_pins  [get_pins -quiet -hierarchical */SCE]
  if {$enable_port eq "" || $enable_clock eq ""} {
    verdict "scan enable $title" 0 "no scan_en port or no scan_clk"
  } elseif {![llength $enable_pins]} {
    verdict "scan enable $title" 0 "no SCE pin found"
  } else {
    # A settings file of a bad case can give a shorter period
    if {![info exists enable_period]} {
      set enable_period [get_property $enable_clock period]
    }
    unset_case_analysis $enable_port
    set_input_delay -clock scan_clk [expr {0.3 * $enable_period}] $enable_port
    set ends [find_timing_paths -to $enable_pins -path_delay max \
      -group_path_count [llength $enable_pins] -endpoint_path_count 1]

    set reached 0
    set latest  {0.0 none}
    set worst   {0.0 none}
    foreach end $ends {
      if {[get_full_name [[[$end path] start_path] pin]] ne [get_full_name $enable_port]} {
        continue
      }
      incr reached
      set pin     [get_full_name [[$end vertex] pin]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set setup   [sta::time_sta_ui [$end margin]]
      if {$arrival > [lindex $latest 0]} {
        set latest [list $arrival $pin]
      }
      if {$arrival + $setup > [lindex $worst 0]} {
        set worst [list [expr {$arrival + $setup}] $pin]
      }
    }
    verdict "scan enable $title" \
      [expr {$reached == [llength $enable_pins] && [lindex $worst 0] <= $enable_period}] \
      [format "%d of %d SCE pins reached, latest arrival %.3f ns at %s, arrival and setup %.3f ns at %s, limit %.3f ns" \
        $reached [llength $enable_pins] {*}$latest [lindex $worst 0] [lindex $worst 1] $enable_period]
  }
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
