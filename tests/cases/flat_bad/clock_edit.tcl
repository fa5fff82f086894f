# ===========================================================================
# clock_edit.tcl: one tile copy clocked late at its port
# ===========================================================================

# Four delay cells go in between the top's tree and the clock port of the
# first tile copy, as a tree balanced against a wrong tile view would leave
# it. The top's registers that launch into that tile then fail hold.
set port  [get_pins [get_full_name [lindex $tiles 0]]/core_clk]
set root  [$port net]
set delay [get_lib_cells */sg13g2_dlygate4sd3_1]

disconnect_pin $root $port
set net $root
foreach stage {0 1 2 3} {
  make_instance late_clock_$stage $delay
  make_net late_clock_$stage
  connect_pin $net late_clock_$stage/A
  connect_pin late_clock_$stage late_clock_$stage/X
  set net late_clock_$stage
}
connect_pin $net $port
puts "Clock port [get_full_name $port] behind four delay cells on [get_full_name $root]"
