# ===========================================================================
# late_top_register.tcl: one top register behind clock delay cells
# ===========================================================================

# Four delay cells go in ahead of the clock pin of the first ambiguity fixer
# register, as a hold fix wrongly placed on the clock would leave them. The
# register then arrives well after release 1.0's latest top register.
set pins   [lmap clock_pin [get_pins -of_objects [get_cells u_amb_fix.*] -filter "is_clock == 1"] {get_full_name $clock_pin}]
set pin    [lindex [lsort $pins] 0]
set net    [get_nets -of_objects [get_pins $pin]]
set delay  [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set source $net

foreach stage {0 1 2 3} {
  make_net late_clock_$stage
  make_instance late_delay_$stage $delay
  connect_pin $source late_delay_$stage/A
  connect_pin late_clock_$stage late_delay_$stage/X
  set source [get_nets late_clock_$stage]
}
disconnect_pin $net [get_pins $pin]
connect_pin $source [get_pins $pin]
puts "Clock of $pin behind four delay cells"
