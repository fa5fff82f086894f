# ===========================================================================
# eco.tcl: timing repair on the routed level's extracted parasitics
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

# A second round starts from the first one's database and extraction,
# since the first round's new routes can come out longer than their
# estimates
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_eco"}]
source flow/lib/setup.tcl
read_db $build_dir/$from.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
setup_layers
set_propagated_clock [all_clocks]
free_test_controls

# Nets that repair adds or splits have no extracted parasitics. Without an
# estimate they counted their pin loads only, and the first ECO drove
# 0.24 pF routes from its smallest buffers. Placement estimates come first,
# so that repair keeps them for its own nets, and the extracted parasitics
# then replace them on every routed net.
estimate_parasitics -placement
foreach role $corner_roles {
  read_spef -corner $role $build_dir/${from}_$role.spef
}

set block [ord::get_db_block]

proc slack_figures {title} {
  foreach corner $::corner_roles {
    set scene [sta::find_scene $corner]
    puts [format "SLACK %s %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
slack_figures extracted

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets over a slew or capacitance limit after repair_design
# repair_design left nets that it could not see to buffer on the extracted
# parasitics, among them an sg13g2_xor2_1 driving its flop 300 um away at
# 3.7 ns of slew, and SRAM address pins at 0.74 ns against 0.6. Such a net
# gets an sg13g2_buf_8 beside its driver that takes over the whole net, as
# long as that keeps the fanout limit of 8. A macro input over its limit,
# a clock pin among them, gets the buffer beside the pin instead, for its
# own load alone: the top's bank SRAM clock pins hang on early tree nets
# routed round the stack, and a buffer at the driver slowed them further.
proc buffer_limit_nets {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 500 -digits 4 -no_line_splits
  set limit_report [sta::redirect_string_end]
  set limit_nets [dict create]
  set macro_pins [dict create]
  foreach line [split $limit_report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value slack]} {
      continue
    }
    # Sign-off's extraction of the rerouted nets read up to 1 fF past a
    # limit that the flow's own saw met, so nets within 5% are buffered too
    if {$slack >= 0.05 * $limit} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set loads [expr {[$db_pin isInputSignal] ? [list [get_pins $name]] : {}}]
      dict set macro_pins $name [list [get_full_name $net] [lrange [$db_pin getAvgXY] 1 2] $loads]
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 8 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set limit_nets [get_full_name $net] [$inst getLocation]
      }
    }
  }
  dict for {net location} $limit_nets {
    lassign $location x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name limit_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  # A macro output near its limit gets the buffer beside it for the whole net
  dict for {name entry} $macro_pins {
    lassign $entry net location loads
    lassign $location x y
    set at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$loads ne ""} {
      insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_8 -buffer_name pin_buffer -location $at
    } else {
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name pin_buffer -location $at
    }
  }
  puts "ECO: [dict size $limit_nets] nets and [dict size $macro_pins] macro pins over a slew or capacitance limit or within 5% of it buffered"
}

global_route -start_incremental
source flow/$level/eco.tcl

# Cells that repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Only those cells move in legalization: the rest are locked meanwhile
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets on those cells, and those that the level's edits rewired, are
# routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
if {[info exists ::eco_nets]} {
  foreach net $::eco_nets {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/${to}_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set route_args [list \
  -output_drc           $build_dir/${to}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1]
detailed_route {*}$route_args

set antenna_diode sg13g2_antennanp
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/${to}_antennas.rpt

write_db $build_dir/$to.odb
