# ===========================================================================
# scan_enable.tcl: scan enable buffered as a tree
# ===========================================================================

# Repaired after placement, the enable came out as chains of up to 75 of the
# smallest buffers, 31 ns long in a 40 ns scan period. Before placement the
# only locality is the hierarchy, so a first tree groups its sinks in name
# order, where a register's bits and a unit's registers lie together. It
# stands in for the enable during global placement and the top's repair by
# fanout, and is built again by location once the sinks are placed (below).

# Scan enable pins
set enable_sinks {}
set other_loads  {}
foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "SCE"} {
    lappend enable_sinks [list [get_full_name $pin] $pin]
  } else {
    lappend other_loads $pin
  }
}
if {![llength $enable_sinks]} {
  error "scan_en reaches no scan enable pin"
}

# Levels up from the sinks, at the library's fanout limit of 8. A tile's
# scan_en pin drives the root of its own tree, so it stays on the port net.
set enable_fanout 8
set enable_cells  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set loads [lmap sink [lsort -dictionary -index 0 $enable_sinks] {lindex $sink 1}]
set depth 0
set enable_buffers {}
while {[llength $loads] + [llength $other_loads] > $enable_fanout} {
  set cell   [lindex $enable_cells [expr {min($depth, [llength $enable_cells] - 1)}]]
  set groups [expr {([llength $loads] + $enable_fanout - 1) / $enable_fanout}]
  set inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last  [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set buffer [insert_buffer -net scan_en -load_pins [lrange $loads $first $last] \
      -buffer_cell $cell -buffer_name scan_en_level${depth}_ -net_name scan_en_level${depth}_]
    lappend enable_buffers $buffer
    lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
  }
  set loads $inputs
  incr depth
}
puts "Scan enable: [llength $enable_sinks] pins under $depth levels of buffers, [llength $other_loads] other loads on the port"

# ---------------------------------------------------------------------------
# Regrouped by location after global placement
# ---------------------------------------------------------------------------
# Groups in name order still spread over the die once placed: repair after
# global placement then rebuilt the tile's tree, from its corner pin, as
# chains of up to 75 of the smallest buffers (44.19 ns against the 40 ns
# scan period). Once the sinks have places, the tree is built again from
# them: the name-order buffers are taken out, the sinks are split in halves
# across the longer side of their box until a group holds at most eight,
# each group's buffer stands at its sinks' centre, and the levels above are
# grouped alike from those buffers. The timing-driven placer keeps buffers
# from its own repair on the tree's nets, so every buffer between the port
# and the pins goes. The tree is held through the placement stage's repairs.
proc enable_group_split {items} {
  # items: {pin x y}; halves across the longer side, cut in proportion to
  # the groups on each side so that the groups come out of even size
  global enable_fanout
  if {[llength $items] <= $enable_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set count  [llength $sorted]
  set groups [expr {($count + $enable_fanout - 1) / $enable_fanout}]
  set cut    [expr {int(round((($groups + 1) / 2) * double($count) / $groups))}]
  return [concat [enable_group_split [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [enable_group_split [lrange $sorted $cut end]]]
}

proc enable_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc regroup_scan_enable {} {
  global enable_buffers enable_sinks enable_fanout enable_cells other_loads

  # The buffers between the port and the enable pins, the name-order tree's
  # and any that the timing-driven placer kept from its own repair
  set port_net [get_nets scan_en]
  set sink_names {}
  foreach sink $enable_sinks {
    dict set sink_names [lindex $sink 0] 1
  }
  foreach pin $other_loads {
    dict set sink_names [get_full_name $pin] 1
  }
  set tree_buffers {}
  set tree_nets    {}
  set pending      [list $port_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $sink_names [get_full_name $pin]]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^sg13g2_buf_[0-9]+$} [get_property $cell ref_name]]} {
        error "scan enable net [get_full_name $net] drives [get_full_name $pin], neither a buffer nor an enable pin"
      }
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend tree_buffers $cell
      lappend tree_nets $output
      lappend pending $output
    }
  }

  # Every enable pin back on the port net, and those buffers taken out
  foreach sink $enable_sinks {
    set pin [lindex $sink 1]
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ne "scan_en"} {
      disconnect_pin $net $pin
      if {![connect_pin $port_net $pin]} {
        error "scan enable pin [get_full_name $pin] not joined to scan_en"
      }
    }
  }
  foreach pin $other_loads {
    if {[get_full_name [get_nets -of_objects $pin]] ne "scan_en"} {
      error "[get_full_name $pin] has left the scan_en port net"
    }
  }
  foreach buffer $tree_buffers {
    delete_instance $buffer
  }
  foreach net $tree_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      error "scan enable net [get_full_name $net] still reaches [get_full_name $pin]"
    }
    delete_net $net
  }
  set removed [llength $tree_buffers]

  # The tree again, level by level from the placed sinks
  set items [lmap sink $enable_sinks {
    set pin [lindex $sink 1]
    concat [list $pin] [enable_pin_location $pin]
  }]
  set depth 0
  set buffers {}
  set longest 0.0
  while {[llength $items] + [llength $other_loads] > $enable_fanout} {
    set cell [lindex $enable_cells [expr {min($depth, [llength $enable_cells] - 1)}]]
    set next {}
    set index 0
    foreach group [enable_group_split $items] {
      set x [expr {([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
      set y [expr {([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group]}]
      foreach item $group {
        set longest [expr {max($longest, abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y))}]
      }
      set buffer [insert_buffer -net scan_en -load_pins [lmap item $group {lindex $item 0}] \
        -buffer_cell $cell -location [list $x $y] \
        -buffer_name scan_en_place${depth}_ -net_name scan_en_place${depth}_]
      lappend buffers $buffer
      lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
      incr index
    }
    puts [format "Scan enable level %d: %d %s buffers" $depth $index $cell]
    set items $next
    incr depth
  }
  set enable_buffers $buffers
  puts [format "Scan enable regrouped by location: %d placed buffers out, %d buffers in %d levels, longest sink distance %.1f um" \
    $removed [llength $buffers] $depth $longest]
}
