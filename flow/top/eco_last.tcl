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
# slow corner's setup slack at that endpoint leaves setup_room.
#
# It also buffers the slow stages of the worst paths (below). In the fifth
# release 1.2 build the second round sized to +0.445 ns, and its routes
# left the bank window read at -0.481 ns behind an sg13g2_nor2_2 that drove
# 188 fF and a wire of 0.9 ns from an sg13g2_buf_16, which no size of
# those cells repairs. repair_timing there only swapped three pins, and
# counted +0.334 ns on estimates of the nets that it touched.
#
# The round is the ECO rounds' own script, read from flow/lib/eco.tcl, with
# the level's repairs replaced by these steps. ECO_FROM and ECO_TO name its
# databases.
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

# Slow stages of the worst paths
# Sizing cannot repair a stage whose gate is at its largest size and drives
# a long route, and buffers that repair_timing inserts or pins that it swaps
# lose their extracted parasitics, so the gain it counts is lost again in
# routing. This step reads the worst paths on the extraction and buffers two
# kinds of stage: a gate other than a buffer that drives more than
# slow_load pF, which gets an sg13g2_buf_8 beside it for its whole net, and
# an input pin whose wire delay exceeds slow_wire ns, which gets an
# sg13g2_buf_8 halfway along the straight line from its driver.
set slow_load 0.1
set slow_wire 0.4

proc buffer_slow_stages {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.1 \
    -fields {input_pins capacitance slew fanout} -format full -digits 4
  set report [sta::redirect_string_end]
  set drivers [dict create]
  set loads   [dict create]
  set last_driver ""
  foreach line [split $report "\n"] {
    # Output pin: fanout, cap, slew, delay, time, edge, pin, cell
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+[0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> fanout cap delay pin cell]} {
      set last_driver $pin
      if {$cap > $::slow_load && ![string match "sg13g2_buf_*" $cell] && [string match "sg13g2_*" $cell]
          && $fanout <= 16 && ![string match "*sdf*" $cell] && ![string match "*dl*" $cell]} {
        dict set drivers $pin $cell
      }
      continue
    }
    # Input pin: slew, delay (the wire), time, edge, pin, cell
    if {[regexp {^\s+[0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay pin cell]} {
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      if {$delay > $::slow_wire && $last_driver ne "" && ![string match "*/CLK" $pin]
          && ![[$inst getMaster] isBlock]} {
        dict set loads $pin $last_driver
      }
    }
  }
  set count 0
  dict for {pin cell} $drivers {
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] found x y
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 -buffer_name slow_driver \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "ECO: %s (%s) buffered for its whole net" $pin $cell]
    incr count
  }
  dict for {pin driver} $loads {
    set load_pin [get_pins $pin]
    set net [get_nets -of_objects $load_pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x1 y1
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x0 y0
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -net [get_full_name $net] -load_pins [list $load_pin] -buffer_cell sg13g2_buf_8 \
      -buffer_name slow_wire -location [list $x $y]
    puts [format "ECO: %s buffered halfway from %s (%.1f, %.1f um)" $pin $driver $x $y]
    incr count
  }
  puts "ECO: $count slow stages buffered"
}

set handle [open flow/lib/eco.tcl]
set eco_script [read $handle]
close $handle
set level_repairs {source flow/$level/eco.tcl}
if {[string first $level_repairs $eco_script] < 0} {
  error "flow/lib/eco.tcl no longer reads the level's repairs as '$level_repairs'"
}
set last_repairs {
  buffer_limit_nets
  buffer_slow_stages
  slack_figures buffered
  buffer_far_clock_pins
  hold_delay_cells
}
eval [string map [list $level_repairs $last_repairs] $eco_script]
