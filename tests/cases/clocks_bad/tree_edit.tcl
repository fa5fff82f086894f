# ===========================================================================
# tree_edit.tcl: one leaf net of the core tree behind delay cells
# ===========================================================================

# Four delay cells go in at the driver of the first leaf net of the tree, as
# a hold fix wrongly placed on the clock would leave it. The flops on that
# net then arrive well over a nanosecond after the others.
set block  [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [$inst getName]
  }
}
set leaf   [$block findInst [lindex [lsort -dictionary $leaves] 0]]
lassign [$leaf getLocation] x y
set dbu    [$block getDbUnitsPerMicron]

foreach stage {0 1 2 3} {
  set net [[$leaf findITerm X] getNet]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name late_leaf_$stage -net_name late_leaf_$stage
}
puts "Leaf net of [$leaf getName] behind four delay cells"
