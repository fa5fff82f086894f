# ===========================================================================
# eco.tcl: tile repairs on the routed database
# ===========================================================================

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
