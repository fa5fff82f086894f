# ===========================================================================
# clock.tcl: top clock trees from four root muxes, branches padded
# ===========================================================================

# The lockup latches lead their registers by 0.4 ns, as in the tile. The
# SRAM lead is a setting of the level.
set latch_lead 0.4

# Each branch is padded until its registers' arrival from its mux is the core
# tree's within this much, or the next buffer would overshoot further
set pad_tolerance 0.05
set pad_cell      sg13g2_buf_4

# ---------------------------------------------------------------------------
# Root muxes
# ---------------------------------------------------------------------------
# Each mux passes its own port's clock, which gives the SDC clock its name
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_*_clk_mux.u_mux} [$inst getName]]} {
    set port [[[$inst findITerm A0] getNet] getName]
    dict set muxes $port $inst
  }
}
if {[dict size $muxes] != 4} {
  error "expected four root clock muxes, found [dict keys $muxes]"
}
set core_mux [dict get $muxes core_clk]

# The muxes stand side by side at the centroid of the core tree's sinks,
# so that the core tree starts there and one short scan_clk net feeds all
# four
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set mux_x [expr {$site_width * round($sum_x / $sinks / $site_width)}]
set mux_y [expr {$row_height * round($sum_y / $sinks / $row_height)}]
puts [format "Root muxes at %.1f %.1f um" [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
set x $mux_x
dict for {port inst} $muxes {
  $inst setLocation $x $mux_y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# The tree builder moves a mux to its own sinks unless it is held, so the
# muxes are legalized where they stand and then held firm
detailed_placement
dict for {port inst} $muxes {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Early clock pins off the trees
# ---------------------------------------------------------------------------
set early_pins [dict create]
dict for {port inst} $muxes {
  dict set early_pins $port {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$master getName] in $sram_macros} {
      dict lappend early_pins $port [list $iterm $sram_lead]
    } elseif {[$master getName] eq "sg13g2_dllrq_1"} {
      dict lappend early_pins $port [list $iterm $latch_lead]
    }
  }
}
dict for {port entries} $early_pins {
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The trees start at the mux outputs. The nets from the west clock ports to
# their muxes run side by side and are repaired alike, so that core_clk,
# e1_clk and e5_clk reach their muxes together in func as scan_clk does in
# shift. Liberty's fanout limit of 8 binds the clock nets as well, and the
# tiles' own insertion delay comes from their Liberty views. A tree limited
# by -clk_nets loses that balance between the tiles and the registers.
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     200 \
  -apply_ndr                    none \
  -repair_clock_nets
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branches padded to the core tree
# ---------------------------------------------------------------------------
# In shift every mux passes scan_clk from the same net, so the trees are
# balanced from the mux outputs. Buffers go in after each mux until its
# registers' arrival is the core tree's.
proc tree_delay {clock mux} {
  set mean   [mean_clock_arrival $clock slow]
  set output [lindex [[get_pins [$mux getName]/X] vertices] 0]
  set start  [dict get [::clock_arrival::at_vertex $output rise 1] $clock slow]
  return [expr {$mean - [sta::time_sta_ui $start]}]
}

set core_delay [tree_delay core_clk $core_mux]
dict for {port mux} $muxes {
  if {$mux eq $core_mux} {
    continue
  }
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count 0
  set step  0.0
  set short [expr {$core_delay - [tree_delay $port $mux]}]
  while {$short > $pad_tolerance && $count < 60} {
    # Once one buffer's delay is known, whole buffers go in at once
    set batch [expr {$step > 0.0 ? max(1, int($short / $step)) : 1}]
    for {set i 0} {$i < $batch} {incr i} {
      set net [[$mux findITerm X] getNet]
      insert_buffer -net [$net getName] -buffer_cell $pad_cell -location $location \
        -buffer_name ${port}_pad_$count -net_name ${port}_pad_$count
      incr count
    }
    estimate_parasitics -placement
    set padded [expr {$core_delay - [tree_delay $port $mux]}]
    # A single last buffer that overshoots by more than was missing comes out
    if {$batch == 1 && abs($padded) > abs($short)} {
      incr count -1
      remove_buffers ${port}_pad_$count
      estimate_parasitics -placement
      break
    }
    set step  [expr {($short - $padded) / $batch}]
    set short $padded
  }
  puts [format "Branch %s: %d pad buffers, %+.3f ns against the core tree" $port $count [expr {-$short}]]
}

# ---------------------------------------------------------------------------
# Early clock pins on upper tree levels
# ---------------------------------------------------------------------------
dict for {port entries} $early_pins {
  if {$entries ne ""} {
    hang_early $port $entries
  }
}
