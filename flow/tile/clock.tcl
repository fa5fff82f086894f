# ===========================================================================
# clock.tcl: tile core clock tree, SRAM and lockups clocked early
# ===========================================================================

# The SRAM clock pin leads the registers by 0.7 ns at the slow corner, which
# covers its input hold and adds to its read paths. The lockup latches
# before scan_out launch on the falling edge into the port's budget, so they
# lead by 0.3 ns, which keeps them within sign-off's 0.5 ns of the mean for
# port registers (0.4 ns put one at 0.545 ns).
set sram_lead  0.7
set latch_lead 0.3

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
# Register group gates
# ---------------------------------------------------------------------------
# Left to the tree builder, the gates formed a tree of their own, clustered
# over 1.5 mm, and each gate's flops got a full tree of wide buffers: the
# latest flop came 1.4 ns after 1.0's and skew reached 1.0 ns. Hung on the
# upper levels of the register tree at the lead of their subtrees, they
# found too few free drivers and arrived up to 1.3 ns late. Each gate
# therefore gets its subtree here, and the port's net is split into a
# branch to the gates and a branch to the free flops, each given its own
# tree and the earlier one padded to the later.
source flow/lib/gate_trees.tcl
set gate_pins [build_gate_trees]
set clock_net [[$block findBTerm core_clk] getNet]
set free_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $gate_pins $iterm] < 0} {
    lappend free_pins $iterm
  }
}
set port_xy [port_location core_clk]
set gate_branch [split_branch $clock_net $gate_pins gate_branch $port_xy]
set free_branch [split_branch $clock_net $free_pins free_branch $port_xy]
detailed_placement

# ---------------------------------------------------------------------------
# Core clock tree
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets as well, so leaf clusters
# hold at most 8 sinks. Eight flops within 60 um load a leaf with about
# 35 fF, which sg13g2_buf_2 drives within the clock slew limit, so the
# wide buffer serves only the root and the trunks. The gates' clock pins
# are clustered like flops.
clock_tree_synthesis \
  -clk_nets                      [list [$gate_branch getName] [$free_branch getName]] \
  -root_buf                      sg13g2_buf_16 \
  -tree_buf                      sg13g2_buf_16 \
  -sink_clustering_buffer        sg13g2_buf_2 \
  -buf_list                      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 60 \
  -distance_between_buffers      400 \
  -apply_ndr                     none \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Flops on upper tree nets
# ---------------------------------------------------------------------------
# The tree builder hangs a few free flops straight on its wide upper
# buffers, a stage ahead of every leaf. In release 1.1 these were 41 flops,
# 0.22 ns before the mean once routed, and they set the tile's skew, since
# the leaf pads below pass over them. Each such net's flops get leaves of
# their own.
set upper_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
    lappend upper_nets [[$inst findITerm X] getNet]
  }
}
set upper_leaves 0
foreach net $upper_nets {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  foreach cluster [gate_clusters $flops $gate_leaf_size $gate_leaf_span] {
    gate_buffer [[ord::get_db] findMaster $gate_leaf_cell] free_leaf_$upper_leaves $net $cluster
    incr upper_leaves
  }
}
puts "Upper tree flops: $upper_leaves leaves added"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branches balanced, early clock pins on upper tree levels
# ---------------------------------------------------------------------------
# The tree builder's buf_2 leaves drove up to eight gates over 340 um,
# 0.4 ns, and the gate then adds its own stage, so those leaves are widened.
# Their clusters spread up to 660 um whatever the diameter asked.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*gate_branch* [$inst getName]]} {
    lappend gate_leaves $inst
  }
}
foreach inst $gate_leaves {
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}
estimate_parasitics -placement
set branch_means [balance_branches core_clk gate_branch free_branch]
puts [format "Branches: %d gate leaves widened; gated flops %.3f ns, free flops %.3f ns" \
  [llength $gate_leaves] {*}$branch_means]

# Leaves whose flops come 0.15 ns or more before the target are padded
# toward it. The target lies 0.1 ns after the mean, since the gates' far
# leaves cannot come earlier. A pad below a gate runs only when the gate
# opens.
set drivers {}
foreach inst [$block getInsts] {
  if {[string match gate_leaf_* [$inst getName]] || [string match free_leaf_* [$inst getName]]
      || [string match clkbuf_leaf_*free_branch* [$inst getName]]} {
    lappend drivers $inst
  }
}
set target [expr {[mean_clock_arrival core_clk slow] + 0.1}]
puts [format "Leaf pads: %d, for %.3f ns" [pad_early_drivers core_clk $drivers $target] $target]

hang_early core_clk $early_pins
