# ===========================================================================
# eco_last.tcl: the top's last ECO round, limits and hold endpoints
# ===========================================================================

# The second round's hold repair reached +0.028 ns at the fast corner, not
# its margin of 0.06 ns, because repair_timing -hold leaves a few endpoints
# (RSZ-0064), and its routes took one SRAM data input of the queue to
# -0.005 ns in the third release 1.2 build. This round reads the second
# round's extraction, buffers the nets over or within 5% of a slew or
# capacitance limit as the tile's last round does, and puts a delay cell
# before every endpoint still under hold_margin at any corner, where the
# slow corner's setup slack at that endpoint leaves setup_room. It repairs
# no setup.
#
# The round is the ECO rounds' own script, read from flow/lib/eco.tcl, with
# the level's repairs replaced by these two steps. ECO_FROM and ECO_TO name
# its databases.
set hold_margin 0.05
set hold_cell   sg13g2_dlygate4sd1_1
set setup_room  1.5

# Endpoints under the margin, from the report, since the path objects of
# find_timing_paths crashed the property reader on this design
proc hold_delay_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end \
    -slack_max $::hold_margin -digits 4
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> name slack]} {
      continue
    }
    set pin   [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup ne "inf" && $setup < $::setup_room} {
      puts [format "ECO: %s left at %.4f ns of hold, %.3f ns of setup" $name $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -buffer_cell $::hold_cell -buffer_name hold_delay \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
  }
  puts "ECO: $count hold endpoints under $::hold_margin ns given an $::hold_cell"
  slack_figures delayed
}

set handle [open flow/lib/eco.tcl]
set eco_script [read $handle]
close $handle
set level_repairs {source flow/$level/eco.tcl}
if {[string first $level_repairs $eco_script] < 0} {
  error "flow/lib/eco.tcl no longer reads the level's repairs as '$level_repairs'"
}
eval [string map [list $level_repairs "buffer_limit_nets\nhold_delay_cells"] $eco_script]
