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
set enable_levels  {}
while {[llength $loads] + [llength $other_loads] > $enable_fanout} {
  set cell   [lindex $enable_cells [expr {min($depth, [llength $enable_cells] - 1)}]]
  set groups [expr {([llength $loads] + $enable_fanout - 1) / $enable_fanout}]
  set inputs {}
  set level  {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last  [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set buffer [insert_buffer -net scan_en -load_pins [lrange $loads $first $last] \
      -buffer_cell $cell -buffer_name scan_en_level${depth}_ -net_name scan_en_net${depth}_]
    lappend enable_buffers $buffer
    lappend level $buffer
    lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
  }
  lappend enable_levels $level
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
# scan period). Once the sinks have places, each level is grouped again by
# location: the sinks are split in halves across the longer side of their
# box, in proportion to the level's buffer count, and each of the level's
# buffers moves to its group's centre and takes that group. The buffers and
# nets stay the same, because the placement repair crashed on a driver that
# the regroup had deleted and made anew. The tree is held through the
# placement stage's repairs.
proc enable_group_split {items groups} {
  # items: {iterm x y}, split into exactly $groups groups
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set first  [expr {($groups + 1) / 2}]
  set cut    [expr {int(round(double($first) * [llength $sorted] / $groups))}]
  return [concat [enable_group_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [enable_group_split [lrange $sorted $cut end] [expr {$groups - $first}]]]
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
  global enable_levels enable_sinks enable_fanout
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set items [lmap sink $enable_sinks {
    enable_item [sta::sta_to_db_pin [lindex $sink 1]]
  }]
  set longest 0.0
  set depth   0
  foreach level $enable_levels {
    set buffers [lmap buffer $level {$block findInst [get_full_name $buffer]}]
    set groups  [enable_group_split $items [llength $buffers]]
    set next    {}
    foreach group $groups buffer $buffers {
      if {[llength $group] > $enable_fanout} {
        error "scan enable group of [llength $group] pins at level $depth"
      }
      set x [expr {round(double([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group])}]
      set y [expr {round(double([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group])}]
      set master [$buffer getMaster]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [[$buffer findITerm X] getNet]
      foreach item $group {
        lassign $item iterm item_x item_y
        set longest [expr {max($longest, double(abs($item_x - $x) + abs($item_y - $y)) / $dbu)}]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      lappend next [enable_item [$buffer findITerm A]]
    }
    set items $next
    incr depth
  }
  puts [format "Scan enable regrouped by location: %d buffers in %d levels, longest sink distance %.1f um" \
    [::tcl::mathop::+ {*}[lmap level $enable_levels {llength $level}]] $depth $longest]
}
