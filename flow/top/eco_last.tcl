# ===========================================================================
# eco_last.tcl: the top's last ECO round, limits and hold endpoints
# ===========================================================================

# The second round's hold repair reached +0.028 ns at the fast corner, not
# its margin of 0.06 ns, because repair_timing -hold leaves a few endpoints
# (RSZ-0064), and its routes took one SRAM data input of the queue to
# -0.005 ns in the third release 1.2 build. This round reads the second
# round's extraction, buffers the nets over or within 5% of a slew or
# capacitance limit as the tile's last round does, buffers clock pins far
# from their tree net (below), and puts a delay cell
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

# Clock pins far from their tree net
# The tree stage hangs early pins, such as the lockup latches, on the tree
# net nearest their target arrival, whatever its distance. Four latches at
# the south edge hung on a net 725 um away, and the sign-off read 161.7 ps
# of slew at the typical corner on their clock pins, against 150 ps. The
# session has the slow corner only for slews, where those pins read
# 0.205 ns; typical slews on that net were 0.79 of slow ones. The lockup
# latches that hang on a tree buffer's net (clkbuf_*, where the tree stage
# hangs early pins) and read more than clock_pin_slew at the slow corner
# get an sg13g2_buf_8 at the middle of their pins, which takes them over,
# so that the tree buffer drives the long route into one input. A buffer
# beside the tree buffer drove the route itself, and in the fourth release
# 1.2 build four latches behind one read 155.97 ps at the typical corner
# over 150.7 fF. Pins on the gates' leaves, the tile pins and the
# SRAM clock pins read up to 0.2 ns at the slow corner within the typical
# limit, and a buffer before them would move their balanced arrivals, so
# the rule stays with the latches that hang early.
set clock_pin_slew 0.175
proc buffer_far_clock_pins {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] ne "sg13g2_dllrq_1"} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::clock_pin_slew} {
        lappend pins $pin
      }
    }
    if {$pins eq "" || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins] / $dbu}]
    set y [expr {$sum_y / [llength $pins] / $dbu}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name clock_pin_buffer \
      -location [list $x $y]
    puts [format "ECO: %d clock pins of %s over %s ns buffered at their middle (%.1f, %.1f um)" \
      [llength $pins] [$net getName] $::clock_pin_slew $x $y]
    incr count [llength $pins]
  }
  puts "ECO: $count clock pins buffered"
}

set handle [open flow/lib/eco.tcl]
set eco_script [read $handle]
close $handle
set level_repairs {source flow/$level/eco.tcl}
if {[string first $level_repairs $eco_script] < 0} {
  error "flow/lib/eco.tcl no longer reads the level's repairs as '$level_repairs'"
}
eval [string map [list $level_repairs "buffer_limit_nets\nbuffer_far_clock_pins\nhold_delay_cells"] $eco_script]
