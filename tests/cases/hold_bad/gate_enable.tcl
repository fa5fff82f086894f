# ===========================================================================
# gate_enable.tcl: a delay cell on one clock gate's enable
# ===========================================================================

# The first phase gate found takes its enable through a delay cell named as
# the hold repair names its own
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *.u_gate_phase.u_cell [$inst getName]]} {
    set gate $inst
    break
  }
}

set input  [$gate findITerm GATE]
set net    [$input getNet]
set buffer [odb::dbInst_create $block $delay hold900000]
set output [odb::dbNet_create $block hold_net900000]
$input disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
$input connect $output
$buffer setLocation {*}[$gate getLocation]
$buffer setPlacementStatus PLACED
puts "Delay cell hold900000 on the enable of [$gate getName]"
