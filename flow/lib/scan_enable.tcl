# ===========================================================================
# scan_enable.tcl: scan enable buffered as a tree
# ===========================================================================

# Repaired after placement, the enable came out as chains of up to 75 of the
# smallest buffers, 31 ns long in a 40 ns scan period. Before placement the
# only locality is the hierarchy, so the tree groups its sinks in name order,
# where a register's bits and a unit's registers lie together.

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
