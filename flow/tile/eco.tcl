# ===========================================================================
# eco.tcl: tile repairs on the routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan-out lockup latches
# ---------------------------------------------------------------------------
# The tree stage hangs these latches 0.3 ns ahead of the mean, but once
# routed one of them opened 0.53 ns ahead of it, where sign-off allows
# 0.5 ns for port registers, and a smaller lead at the tree stage moved them
# by a fraction of the change. Each latch outside 0.2 to 0.42 ns of lead on
# the extracted routes therefore moves to the free tree net whose routed
# fall arrival lies nearest 0.33 ns ahead of the mean. Its output budget
# on scan_out had 0.44 ns to spare at 0.53 ns of lead.
set latch_target 0.33
set latch_window {0.2 0.42}
set clock_mean [mean_clock_arrival core_clk slow]
set eco_nets {}
set dbu [$block getDbUnitsPerMicron]

proc fall_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall 1]
  if {![dict exists $arrival core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrival core_clk slow]]
}

set port_latches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_dllrq_1"} {
      lappend port_latches $driver
      break
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set arrival [fall_arrival [get_pins [$inst getName]/X]]
  if {$arrival ne ""} {
    lappend candidates [list $output $arrival {*}[lrange [$output getAvgXY] 1 2]]
  }
}

foreach latch $port_latches {
  set name [$latch getName]
  set pin [$latch findITerm GATE_N]
  set lead [expr {$clock_mean - [fall_arrival [get_pins $name/GATE_N]]}]
  if {$lead >= [lindex $latch_window 0] && $lead <= [lindex $latch_window 1]} {
    puts [format "ECO: %s leads by %.3f ns, kept on %s" $name $lead [[$pin getNet] getName]]
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set target [expr {$clock_mean - $latch_target}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate output arrival x y
    set net [$output getNet]
    if {[llength [$net getITerms]] > 8 || $net eq [$pin getNet]} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.0003 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $best
  lappend eco_nets $old $best
  puts [format "ECO: %s led by %.3f ns, moved from %s to %s (driver %.3f ns, %.0f um, target %.3f ns)" \
    $name $lead [$old getName] [$best getName] $best_arrival $best_distance $target]
}

# The rewired nets leave the estimator's state inconsistent, and repair then
# stops (EST-0104), so the parasitics are set up again as at the start
if {[llength $eco_nets]} {
  estimate_parasitics -placement
  foreach role $corner_roles {
    read_spef -corner $role $build_dir/${from}_$role.spef
  }
}

# ---------------------------------------------------------------------------
# Electrical and timing repair
# ---------------------------------------------------------------------------
# The update bus registers drive every channel-band, and their extracted
# loads came out above the 300 fF limit that the route stage met on global
# routes
repair_design -slew_margin 10 -cap_margin 10

# Registers still over the limit keep their nets whole and take the next
# drive strength
with_output_to_variable overloads {
  report_check_types -max_capacitance -violators
}
foreach line [split $overloads "\n"] {
  if {[regexp {^(\S+)/Q\s.*VIOLATED} $line -> name]} {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regsub {_1$} $master _2 stronger]} {
      replace_cell $cell $stronger
      puts "ECO: $name from $master to $stronger"
    }
  }
}

# Nets still over a limit, such as a read data register input at 2.70 ns
# of slew against 2.51 in the first release 1.2 run
buffer_limit_nets

# The configuration read mux gathers registers from the whole tile, and its
# detailed routes came out longer than the global routes that the route
# stage repaired on. Its buffers' new routes also come out longer than
# their estimates: a repair to +0.05 ns read -0.75 and then -0.20 ns once
# routed, so the margin covers that. Port buffers are kept, as in the tree
# stage.
repair_timing -setup -setup_margin 0.3 -max_passes 100 -skip_buffer_removal
repair_timing -hold  -hold_margin  0.03 -allow_setup_violations
slack_figures repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
