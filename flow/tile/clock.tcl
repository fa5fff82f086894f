# ===========================================================================
# clock.tcl: tile core clock tree, SRAM and lockups clocked early
# ===========================================================================

# The SRAM clock pin leads the registers by 0.7 ns at the slow corner, which
# covers its input hold and adds to its read paths. The lockup latches
# before scan_out launch on the falling edge into the port's budget, so they
# lead by 0.4 ns, which keeps them within sign-off's 0.5 ns of the mean for
# port registers.
set sram_lead  0.7
set latch_lead 0.4

# ---------------------------------------------------------------------------
# Early clock pins off the tree
# ---------------------------------------------------------------------------
set early_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_macros} {
    lappend early_pins [list [$inst findITerm A_CLK] $sram_lead]
  } elseif {$master eq "sg13g2_dllrq_1"} {
    lappend early_pins [list [$inst findITerm GATE_N] $latch_lead]
  }
}
foreach entry $early_pins {
  [lindex $entry 0] disconnect
}

# ---------------------------------------------------------------------------
# Core clock tree
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets as well, so leaf clusters
# hold at most 8 sinks
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     200 \
  -apply_ndr                    none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early clock pins on upper tree levels
# ---------------------------------------------------------------------------
hang_early core_clk $early_pins
