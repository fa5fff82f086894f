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
# grouped alike from those buffers. The tree is held through the placement
# stage's repairs.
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

proc enable_item {iterm} {
  # {iterm x y} at the pin, or at the cell's centre where the pin has no shape
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

proc regroup_scan_enable {} {
  global enable_buffers enable_sinks enable_fanout enable_cells other_loads
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # The buffers between the port and the enable pins
  set port_net [[$block findBTerm scan_en] getNet]
  set sink_iterms {}
  foreach pin [concat [lmap sink $enable_sinks {lindex $sink 1}] $other_loads] {
    dict set sink_iterms [sta::sta_to_db_pin $pin] 1
  }
  set tree_names {}
  foreach buffer $enable_buffers {
    dict set tree_names [get_full_name $buffer] 1
  }
  set tree_buffers {}
  set tree_nets    {}
  set pending      [list $port_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $sink_iterms $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $tree_names [$inst getName]]} {
        error "scan enable net [$net getName] drives $name, neither a buffer of the tree nor an enable pin"
      }
      set output [[$inst findITerm X] getNet]
      lappend tree_buffers $inst
      lappend tree_nets $output
      lappend pending $output
    }
  }

  # The tree again, level by level from the placed sinks. Cells and nets are
  # made in the database, because insert_buffer estimated the parasitics of
  # the whole enable net again at every buffer.
  set items [lmap sink $enable_sinks {
    enable_item [sta::sta_to_db_pin [lindex $sink 1]]
  }]
  set depth   0
  set buffers {}
  set longest 0.0
  while {[llength $items] + [llength $other_loads] > $enable_fanout} {
    set cell   [lindex $enable_cells [expr {min($depth, [llength $enable_cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    set next   {}
    set index  0
    foreach group [enable_group_split $items] {
      set x [expr {round(double([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group])}]
      set y [expr {round(double([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group])}]
      set name   scan_en_place${depth}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net    [odb::dbNet_create $block $name]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach item $group {
        lassign $item iterm item_x item_y
        set longest [expr {max($longest, double(abs($item_x - $x) + abs($item_y - $y)) / $dbu)}]
        $iterm disconnect
        $iterm connect $net
      }
      lappend buffers $buffer
      lappend next [enable_item [$buffer findITerm A]]
      incr index
    }
    puts [format "Scan enable level %d: %d %s buffers" $depth $index $cell]
    set items $next
    incr depth
  }
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $port_net
  }

  # The old buffers and their nets out
  foreach inst $tree_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $tree_nets {
    if {[llength [$net getITerms]]} {
      error "scan enable net [$net getName] still reaches [llength [$net getITerms]] pins"
    }
    odb::dbNet_destroy $net
  }
  set enable_buffers [lmap buffer $buffers {get_cells [$buffer getName]}]
  puts [format "Scan enable regrouped by location: %d name-order buffers out, %d buffers in %d levels, longest sink distance %.1f um" \
    [llength $tree_buffers] [llength $buffers] $depth $longest]
}
