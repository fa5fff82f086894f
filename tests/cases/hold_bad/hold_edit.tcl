# ===========================================================================
# hold_edit.tcl: a delay cell in front of every flop's data input
# ===========================================================================

# Each flop's D input gets a delay cell named as the hold repair names its
# own, as a hold margin given in the wrong unit would leave the level. The
# cells take about a tenth of the tile's standard-cell area.
set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set index  900000

foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm D]
  set net   [$input getNet]
  if {$net eq "NULL" || [$block findInst hold$index] ne "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $delay hold$index]
  set output [odb::dbNet_create $block hold_net$index]
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $input connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Delay cells in front of [expr {$index - 900000}] flops"
