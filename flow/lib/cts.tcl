# ===========================================================================
# cts.tcl: clock tree stage, tree and timing repair
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/4_scan.odb
read_sdc constraints/${level}_func.sdc
setup_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Skew and insertion from the registers' own arrivals, as sign-off measures
# them, since report_clock_skew reads several times the spread
proc clock_figures {title} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [dict keys $means] {
      set times [lmap {pin corners} $pins {dict get $corners $corner}]
      puts [format "CLOCK %s %s %s: mean %.3f ns, min %.3f, max %.3f, skew %.3f over %d pins" \
        $title $name $corner [sta::time_sta_ui [dict get $means $corner]] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] \
        [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] [llength $times]]
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $arrivals {
          dict for {corner time} $corners {
            puts [format "CLOCK %s macro %s %s: %.3f ns" $title [get_full_name $pin] $corner [sta::time_sta_ui $time]]
          }
        }
      }
    }
  }
}

proc slack_figures {title} {
  foreach corner $::corner_roles {
    set scene [sta::find_scene $corner]
    puts [format "SLACK %s %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Hangs clock pins, each given with its lead, on the tree net of the clock
# whose arrival at the slow corner is nearest the registers' mean less the
# lead, preferring drivers close to the pin. A driver at the fanout limit
# of 8 is passed over.
proc hang_early {clock entries} {
  set mean [mean_clock_arrival $clock slow]
  set drivers {}
  foreach inst [$::block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set output  [$inst findITerm X]
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise 1]
      if {[dict exists $arrival $clock slow]} {
        lappend drivers [list $output [sta::time_sta_ui [dict get $arrival $clock slow]] {*}[lrange [$output getAvgXY] 1 2]]
      }
    }
  }
  foreach entry $entries {
    lassign $entry pin lead
    set target [expr {$mean - $lead}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach driver $drivers {
      lassign $driver output arrival x y
      set net [$output getNet]
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
      set cost [expr {abs($arrival - $target) + 0.0003 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best      $net
        set best_cost $cost
      }
    }
    $pin connect $best
    puts [format "Early clock: %s/%s on %s, target %.3f ns" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] $target]
  }
  estimate_parasitics -placement
}

# Rebuffer cells that drive only another one, with that one; never empty
# when handed to remove_buffers, which would strip every buffer then
proc rebuffer_chains {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set iterms [[[$inst findITerm X] getNet] getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    foreach iterm $iterms {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend names [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# The test controls stay free, so that repair also sees the shift paths
free_test_controls

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every switching port meets a buffer first, so that its load and slew are
# the buffer's whatever the logic behind it
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
source flow/$level/clock.tcl

detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# The port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
free_test_controls
estimate_parasitics -placement

clock_figures tree
slack_figures tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Buffer removal stays off: it would take out the port buffers, and on their
# wide nets its estimates ran for over ten minutes without a move.
# The repair strings rebuffer cells in series (up to 37 on a 40 um net),
# which look free until they are legalized and then cost up to 0.7 ns. Each
# round therefore legalizes and takes the chains out, and a last round
# sizes only.
# A level may ask for more setup margin than 0.05 ns here, where routing
# takes more than that back (cts_setup_margin in its setup)
set setup_margin [expr {[info exists cts_setup_margin] ? $cts_setup_margin : 0.05}]
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -max_passes 200 -skip_buffer_removal
  detailed_placement
  set chains [rebuffer_chains]
  if {$chains ne ""} {
    remove_buffers {*}$chains
    puts "Removed [llength $chains] chained rebuffer cells"
  }
  estimate_parasitics -placement
  slack_figures setup_$round
}
repair_timing -setup -setup_margin $setup_margin -max_passes 200 -skip_buffer_removal -sequence sizeup,swap

repair_timing -hold -hold_margin 0.05 -allow_setup_violations
slack_figures hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Hold buffers by cause
# ---------------------------------------------------------------------------
# A hold buffer is charged to a port that drives it, or else to the first
# pin past its own buffer chain: an SRAM input, a scan input or any other
# register input
proc hold_cause {inst} {
  if {[[[$inst findITerm A] getNet] getBTerms] ne ""} {
    return port
  }
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match hold* [$load getName]]} {
      return [hold_cause $load]
    }
    if {[[$load getMaster] isBlock]} {
      return sram
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return scan
    }
  }
  return other
}

set hold_count [dict create]
set hold_area  [dict create]
foreach cause {port sram scan other} {
  dict set hold_count $cause 0
  dict set hold_area  $cause 0.0
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    set cause [hold_cause $inst]
    dict incr hold_count $cause
    dict set hold_area $cause [expr {[dict get $hold_area $cause] + $area}]
  }
}
set total_area [tcl::mathop::+ {*}[dict values $hold_area]]
dict for {cause count} $hold_count {
  puts [format "HOLD %s: %d buffers, %.0f um2" $cause $count [dict get $hold_area $cause]]
}
puts [format "HOLD total: %d buffers, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [tcl::mathop::+ {*}[dict values $hold_count]] $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]

clock_figures repaired
slack_figures repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/5_cts.odb
