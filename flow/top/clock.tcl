# ===========================================================================
# clock.tcl: top clock trees from four root muxes, branches padded
# ===========================================================================

# The lockup latches lead their registers by 0.4 ns, and the tile's by
# 0.3 ns. The SRAM lead is a setting of the level.
set latch_lead 0.4

source flow/top/branches.tcl

# ---------------------------------------------------------------------------
# Root muxes
# ---------------------------------------------------------------------------
# Each mux passes its own port's clock, which gives the SDC clock its name
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_*_clk_mux.u_mux} [$inst getName]]} {
    set port [[[$inst findITerm A0] getNet] getName]
    dict set muxes $port $inst
  }
}
if {[dict size $muxes] != 4} {
  error "expected four root clock muxes, found [dict keys $muxes]"
}
set core_mux [dict get $muxes core_clk]

# The muxes stand side by side at the centre of the four tiles' clock
# pins, so that the tile chains, the longest clock paths of the block, are
# equal and as short as the pins allow. The registers' tree and the short
# scan_clk net to all four muxes start there too.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
      && [[[$iterm getInst] getMaster] getName] eq "trk_tile"} {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
if {$sinks != 4} {
  error "expected four tile clock pins on the core mux, found $sinks"
}
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set mux_x [expr {$site_width * round($sum_x / $sinks / $site_width)}]
set mux_y [expr {$row_height * round($sum_y / $sinks / $row_height)}]
puts [format "Root muxes at %.1f %.1f um" [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
set x $mux_x
dict for {port inst} $muxes {
  $inst setLocation $x $mux_y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# The tree builder moves a mux to its own sinks unless it is held, so the
# muxes are legalized where they stand and then held firm
detailed_placement
dict for {port inst} $muxes {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Clock trunks from the ports
# ---------------------------------------------------------------------------
# The ports stand 1.3 to 3.5 mm from the muxes, on the west, north and
# south edges. Left to repair_clock_nets, the longest of these nets came
# out with a 2 mm span at the port (0.96 ns there alone), so each one is
# built here as a chain of equal buffers at a fixed pitch. The chain leaves
# the port square to its edge, so that the west trunks run in the channel
# between the west tiles, and then turns toward the muxes.
set trunk_cell  sg13g2_buf_16
set trunk_pitch 300.0

# Mux pins that a net reaches, through the buffers that placement's repair
# put on it, which are collected for removal
proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match {u_*_clk_mux.u_mux} [$inst getName]]} {
      lappend loads $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ::trunk_removed $inst
      lappend loads {*}[trunk_loads [[$inst findITerm X] getNet]]
    } else {
      error "clock net [$net getName] drives [$inst getName], not a root mux"
    }
  }
  return $loads
}

# A trunk buffer stands on the row nearest its point, within a row's height,
# and a point off the rows is passed over. The channel rows stand one row
# clear of the tiles, and a port may sit level with that gap.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
proc row_y {x y} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set best ""
  foreach box $::row_boxes {
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    if {$distance <= [$box dy] && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance [$box yMin]]
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 1] / double($::dbu)}]
}

# Builds a chain of trunk buffers from a net to the given loads, which
# leave that net, along an L from one point to another. The first leg runs
# in x or in y as asked. Returns the number of buffers.
proc buffer_chain {net loads from to x_first name {pitch ""}} {
  if {$pitch eq ""} {
    set pitch $::trunk_pitch
  }
  lassign $from start_x start_y
  lassign $to end_x end_y
  set run_x [expr {abs($end_x - $start_x)}]
  set run_y [expr {abs($end_y - $start_y)}]
  set first [expr {$x_first ? $run_x : $run_y}]
  set total [expr {$run_x + $run_y}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set master [[ord::get_db] findMaster $::trunk_cell]
  set driver_net $net
  set placed 0
  set along 0.0
  while {$along < $total} {
    set along [expr {min($along + 5.0, $total)}]
    set leg_1 [expr {min($along, $first)}]
    set leg_2 [expr {max(0.0, $along - $first)}]
    set leg_x [expr {$x_first ? $leg_1 : $leg_2}]
    set leg_y [expr {$x_first ? $leg_2 : $leg_1}]
    set x [expr {$start_x + ($end_x >= $start_x ? $leg_x : -$leg_x)}]
    set y [expr {$start_y + ($end_y >= $start_y ? $leg_y : -$leg_y)}]
    set y [row_y $x $y]
    if {$y eq ""} {
      continue
    }
    set buffer [odb::dbInst_create $::block $master ${name}_$placed]
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    # A net never shares its name with a cell, which the netlist could not hold
    set driver_net [odb::dbNet_create $::block ${name}_net_$placed]
    $driver_net setSigType CLOCK
    [$buffer findITerm X] connect $driver_net
    incr placed
    set along [expr {$along - 5.0 + $pitch}]
  }
  foreach iterm $loads {
    $iterm connect $driver_net
  }
  return $placed
}

proc microns_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

foreach port {core_clk e1_clk e5_clk apb_pclk scan_clk} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set trunk_removed {}
  set loads [trunk_loads $net]
  if {$trunk_removed ne ""} {
    remove_buffers {*}[lmap inst $trunk_removed {$inst getName}]
    set loads [trunk_loads $net]
  }

  # From the port, square to its edge, to the loads' centre
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set to_x 0.0
  set to_y 0.0
  foreach iterm $loads {
    lassign [microns_xy $iterm] x y
    set to_x [expr {$to_x + $x / [llength $loads]}]
    set to_y [expr {$to_y + $y / [llength $loads]}]
  }
  set die [$block getDieArea]
  set x_first [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
  set count [buffer_chain $net $loads $from [list $to_x $to_y] $x_first ${port}_trunk]
  puts [format "Trunk %s: %d buffers" $port $count]
}

# A mux2 drives the tree's first wires slowly (0.76 ns into 0.09 pF), so
# each mux gets a root buffer beside it, and the trees start there
set roots [dict create]
dict for {port mux} $muxes {
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]]
  set root [$block findInst [buffer_after $mux $trunk_cell ${port}_root $location]]
  # The tree builder skips a net that a repair buffer of its own cells
  # drives, so the root buffer is marked as a netlist cell
  $root setSourceType NETLIST
  dict set roots $port $root
}

detailed_placement
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early clock pins off the trees
# ---------------------------------------------------------------------------
set early_pins [dict create]
dict for {port root} $roots {
  dict set early_pins $port {}
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$master getName] in $sram_macros} {
      dict lappend early_pins $port [list $iterm $sram_lead]
    } elseif {[$master getName] eq "sg13g2_dllrq_1"} {
      dict lappend early_pins $port [list $iterm $latch_lead]
    }
  }
}
dict for {port entries} $early_pins {
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
}

# ---------------------------------------------------------------------------
# Register group gates
# ---------------------------------------------------------------------------
# The tree builder crashed in its latency balancing with the gates' nets
# left to it (ORD-2008), so each gate gets its subtree here, as in the
# tile, and the core root net is split into a branch to the gates and a
# branch to the free registers. The tile pins stay on the root net and get
# chains of their own below.
source flow/lib/gate_trees.tcl
set gate_pins [build_gate_trees]
if {$gate_pins eq ""} {
  error "no register group gates on the core clock"
}
set core_root [dict get $roots core_clk]
set core_net  [[$core_root findITerm X] getNet]
set free_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [lsearch -exact $gate_pins $iterm] >= 0} {
    continue
  }
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend free_pins $iterm
  }
}
# ---------------------------------------------------------------------------
# Bands between facing SRAMs
# ---------------------------------------------------------------------------
# The SRAMs block Metal1 to Metal4, so a tree net from above a stack to a
# register in a pair's band runs round an SRAM. Left to the tree builder,
# one band leaf hung on a buffer above the bank stack over a 2.7 mm route
# and came 0.83 ns late. Each band's registers and gates therefore get a
# branch of their own, split in the strip beside the band, and a chain
# along that strip feeds the bands of a stack one after the other.
set bands {}
foreach lower [$block getInsts] {
  if {[[$lower getMaster] getName] ni $sram_macros || [$lower getOrient] ne "MX"} {
    continue
  }
  set lower_box [$lower getBBox]
  set upper ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros || [$inst getOrient] ne "R0"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$lower_box yMax] || [$box xMax] <= [$lower_box xMin] || [$box xMin] >= [$lower_box xMax]} {
      continue
    }
    if {$upper eq "" || [$box yMin] < [[$upper getBBox] yMin]} {
      set upper $inst
    }
  }
  if {$upper eq ""} {
    error "SRAM [$lower getName] faces no SRAM across a band"
  }
  set upper_box [$upper getBBox]
  lappend bands [list [expr {max([$lower_box xMin], [$upper_box xMin])}] [$lower_box yMax] \
                      [expr {min([$lower_box xMax], [$upper_box xMax])}] [$upper_box yMin]]
}

proc in_band {iterm band} {
  lassign $band x_min y_min x_max y_max
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}]
}

# Each band splits at its end nearer the root, 40 um into the strip, which
# clears the SRAM halo
lassign [microns_xy [$core_root findITerm X]] root_x root_y
set band_names {}
set band_boxes [dict create]
set band_entries {}
set band_index 0
foreach band [lsort -real -index 1 $bands] {
  lassign $band x_min y_min x_max y_max
  set pins {}
  foreach iterm [concat $gate_pins $free_pins] {
    if {[in_band $iterm $band]} {
      lappend pins $iterm
    }
  }
  if {$pins eq ""} {
    continue
  }
  set gate_pins [lmap iterm $gate_pins {if {$iterm in $pins} continue; set iterm}]
  set free_pins [lmap iterm $free_pins {if {$iterm in $pins} continue; set iterm}]
  set west [expr {$root_x <= ($x_min + $x_max) / 2.0 / $dbu}]
  set entry_x [expr {$west ? $x_min / double($dbu) - 40.0 : $x_max / double($dbu) + 40.0}]
  set entry_y [row_y $entry_x [expr {($y_min + $y_max) / 2.0 / $dbu}]]
  set name band_${band_index}_branch
  split_branch $core_net $pins $name [list [expr {round($entry_x * $dbu)}] [expr {round($entry_y * $dbu)}]]
  lappend band_names $name
  dict set band_boxes $name $band
  lappend band_entries [list $name $entry_x $entry_y [expr {$entry_y < $root_y ? "south" : "north"}]]
  puts [format "Band %d: %d clock pins, split at %.1f %.1f um" $band_index [llength $pins] $entry_x $entry_y]
  incr band_index
}

set root_xy [$core_root getLocation]
set gate_branch [split_branch $core_net $gate_pins gate_branch $root_xy]
set free_branch [split_branch $core_net $free_pins free_branch $root_xy]

# One chain for each stack, from the root to its nearest band and on along
# the strip to the next
set register_splits [list [$block findInst gate_branch] [$block findInst free_branch]]
set band_chain_pitch 600.0
foreach side {north south} {
  set entries [lsearch -all -inline -index 3 $band_entries $side]
  set entries [lsort -real -index 2 -increasing [lmap entry $entries {lreplace $entry 2 2 [expr {abs([lindex $entry 2] - $root_y)}]}]]
  set net  $core_net
  set from [list $root_x $root_y]
  set x_first 1
  foreach entry $entries {
    set split [$block findInst [lindex $entry 0]]
    set to    [microns_xy [$split findITerm A]]
    set count [buffer_chain $net [list [$split findITerm A]] $from $to $x_first [lindex $entry 0]_clock $band_chain_pitch]
    if {$net eq $core_net} {
      lappend register_splits [expr {$count > 0 ? [$block findInst [lindex $entry 0]_clock_0] : $split}]
    }
    set net  [[$split findITerm A] getNet]
    set from $to
    set x_first 0
    puts [format "Band chain %s: %d buffers" [lindex $entry 0] $count]
  }
}
detailed_placement
estimate_parasitics -placement

# The tree builder moves a net's driver to its sinks unless it is held, and
# a band's split must stay in its strip
foreach name $band_names {
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The trees start at the root buffers, and the core tree at its two
# branches. The west trunks are alike, so that core_clk, e1_clk and e5_clk
# reach their muxes together in func as scan_clk does in shift. Liberty's
# fanout limit of 8 binds the clock nets as well. Eight flops within 60 um
# load a leaf with about 35 fF, which sg13g2_buf_2 drives within the clock
# slew limit, so the wide buffer serves only the root and the trunks.
set tree_nets [list [$gate_branch getName] [$free_branch getName]]
foreach name $band_names {
  lappend tree_nets ${name}_net
}
dict for {port root} $roots {
  if {$port ne "core_clk"} {
    lappend tree_nets [[[$root findITerm X] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets                     $tree_nets \
  -root_buf                     sg13g2_buf_16 \
  -tree_buf                     sg13g2_buf_16 \
  -sink_clustering_buffer       sg13g2_buf_2 \
  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size        1 \
  -distance_between_buffers     200 \
  -apply_ndr                    none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder's buf_2 leaves drove up to eight gates over 340 um in
# the tile, and the gate then adds its own stage, so those leaves are
# widened
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*gate_branch* [$inst getName]]} {
    lappend gate_leaves $inst
  } elseif {[string match clkbuf_leaf_*band_*_branch* [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $gate_cell} {
        lappend gate_leaves $inst
        break
      }
    }
  }
}
foreach inst $gate_leaves {
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}
estimate_parasitics -placement

# Puts a pad buffer ahead of the given cells' inputs, which share one net
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
proc pad_ahead {cells name} {
  set first [lindex $cells 0]
  set pad [odb::dbInst_create $::block $::pad_master $name]
  $pad setLocation {*}[$first getLocation]
  $pad setPlacementStatus PLACED
  set input [[$first findITerm A] getNet]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach cell $cells {
    [$cell findITerm A] disconnect
    [$cell findITerm A] connect $net
  }
  [$pad findITerm A] connect $input
  [$pad findITerm X] connect $net
  estimate_parasitics -placement
}

# Takes a pad out and hangs its loads back on its input
proc take_out {name} {
  set pad    [$::block findInst $name]
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] ne $name} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Every branch is padded ahead of its split toward the latest branch's mean,
# and a pad that overshoots by more than was missing comes out again
proc branch_mean {name} {
  set split [$::block findInst $name]
  return [mean_pin_arrival [branch_flop_pins [[$split findITerm X] getNet]] core_clk]
}
set branch_names [concat gate_branch free_branch $band_names]
set means [lmap name $branch_names {branch_mean $name}]
set latest_mean [tcl::mathfunc::max {*}$means]
puts "Branch means before padding: [join [lmap name $branch_names mean $means {format {%s %.3f ns} $name $mean}] {, }]"
set branch_pads 0
foreach name $branch_names {
  set split [$block findInst $name]
  for {set k 0} {$k < 40} {incr k} {
    set short [expr {$latest_mean - [branch_mean $name]}]
    if {$short <= 0.05} {
      break
    }
    pad_ahead [list $split] branch_pad_$branch_pads
    set over [expr {[branch_mean $name] - $latest_mean}]
    puts [format "Branch pad before %s, %.3f ns short" $name $short]
    if {$over > $short} {
      take_out branch_pad_$branch_pads
      puts [format "Branch pad before %s taken out, %.3f ns over" $name $over]
      break
    }
    incr branch_pads
  }
}
puts [format "Branches: %d gate leaves widened, %d pads; %s" [llength $gate_leaves] $branch_pads \
  [join [lmap name $branch_names {format "%s %.3f ns" $name [branch_mean $name]}] ", "]]

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------
# Each tile pin gets a chain of its own from the root buffer. A wide buffer
# drives 600 um of clock wire with little wire delay, so the chains take
# half the trunks' buffers and the tiles' longer insertion comes out of
# them. The tiles are then padded to the latest one, and the registers
# until the latest of them meets the tiles' latest flop, or the other way
# round. Met by their means, the top's latest register came 0.21 ns after
# the tiles' latest flop, and the latest of the block at 5.198 ns.
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival $clock slow]]
}

# The tiles' own insertion delay, as their slow view gives it
set view [open $block_views(trk_tile,slow)]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> tile_insertion]} {
  error "no clock tree path in $block_views(trk_tile,slow)"
}
close $view

set tile_chain_pitch 600.0
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trk_tile"} {
    lappend tile_pins [$inst findITerm core_clk]
  }
}
foreach pin $tile_pins {
  set tile [[$pin getInst] getName]
  set count [buffer_chain $core_net [list $pin] [microns_xy [$core_root findITerm X]] [microns_xy $pin] 0 \
    ${tile}_clock $tile_chain_pitch]
  puts [format "Tile clock %s: %d buffers" $tile $count]
}
detailed_placement
estimate_parasitics -placement

proc tile_flops {pin} {
  return [expr {[slow_arrival [[$pin getInst] getName]/core_clk core_clk] + $::tile_insertion}]
}
# The latest register, since the tiles' view gives their latest flop
proc register_flops {} {
  sta::worst_slack_cmd max
  set latest 0.0
  set pins {}
  foreach name [concat gate_branch free_branch $::band_names] {
    lappend pins {*}[branch_flop_pins [[[$::block findInst $name] findITerm X] getNet]]
  }
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    set latest [expr {max($latest, [dict get $arrival core_clk slow])}]
  }
  return [sta::time_sta_ui $latest]
}

# Once the registers carry a pad of their own, the tiles are padded only to
# the latest tile, never after the registers, and a register pad that takes
# the registers past the tiles' latest flop is taken out again. Padded after
# each other, the two sides had climbed in turn, and a clean build put the
# top's latest register at 4.989 ns, past the 4.988 ns that the clock check
# allows. A pad that stopped 0.06 ns past the tiles left too little room to
# that limit on the routed estimates.
set splits $register_splits
set register_pads 0
set registers_held 0
for {set round 0} {$round < 40} {incr round} {
  set tile_times [lmap pin $tile_pins {tile_flops $pin}]
  set latest [tcl::mathfunc::max {*}$tile_times]
  set registers [register_flops]
  set target [expr {$register_pads > 0 ? $latest : max($latest, $registers)}]
  puts [format "Pad round %d: tiles' latest flop %.3f ns, registers %.3f ns" $round $latest $registers]
  set padded 0
  foreach pin $tile_pins time $tile_times {
    if {$time < $target - 0.05} {
      set tile [[$pin getInst] getName]
      pad_ahead [list [$block findInst ${tile}_clock_0]] ${tile}_clock_pad_$round
      incr padded
    }
  }
  if {!$registers_held && $registers < $target - 0.05} {
    pad_ahead $splits register_pad_$register_pads
    if {[register_flops] > $latest} {
      take_out register_pad_$register_pads
      set registers_held 1
      puts [format "Register pad %d taken out, registers past the tiles' %.3f ns" $register_pads $latest]
    } else {
      incr register_pads
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
foreach pin $tile_pins {
  puts [format "Tile clock %s: flops at %.3f ns" [[$pin getInst] getName] [tile_flops $pin]]
}
puts [format "Registers: %d pads, latest at %.3f ns" $register_pads [register_flops]]

# Leaves whose flops come 0.15 ns or more before the target are padded
# toward it, 0.1 ns after the registers' mean
set drivers {}
foreach inst [$block getInsts] {
  if {[string match gate_leaf_* [$inst getName]] || [string match clkbuf_leaf_*free_branch* [$inst getName]]
      || [string match clkbuf_leaf_*band_*_branch* [$inst getName]]} {
    lappend drivers $inst
  }
}
set target [expr {[mean_clock_arrival core_clk slow] + 0.1}]
puts [format "Leaf pads: %d, for %.3f ns" [pad_early_drivers core_clk $drivers $target] $target]

# ---------------------------------------------------------------------------
# Branches padded to the core tree
# ---------------------------------------------------------------------------
# In shift every mux passes scan_clk from the same net, so the trees are
# balanced from the mux outputs
pad_branches $muxes

# ---------------------------------------------------------------------------
# Early clock pins on upper tree levels
# ---------------------------------------------------------------------------
# The SRAM clock pins on a band's edge take a buffer of their own, which
# stands beside a driver of that band's own branch (the split, its tree, or
# a pad or chain buffer ahead of the split in the strip) and drives them
# along the band. Hung on the net nearest in time anywhere, the four bank
# SRAMs' pins shared one net from above the stack, which was routed round
# an SRAM (0.5 pF, 900 um away), and reached them 0.18 ns after their
# band's registers once routed, where placement had them 0.55 ns before.
# Hung on a pad's net in the strip, their route along the band made the
# band's registers 0.19 ns later, hence the buffer.
proc band_of_pin {iterm} {
  lassign [$iterm getAvgXY] found x y
  set edge [expr {round(1.0 * $::dbu)}]
  dict for {name box} $::band_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min - $edge && $y <= $y_max + $edge} {
      return $name
    }
  }
  return ""
}

proc band_drivers {name} {
  set split   [$::block findInst $name]
  set outputs [list [$split findITerm X]]
  set inst    $split
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match branch_pad_* [$driver getName]] || [string match ${name}_clock_* [$driver getName]])} {
      break
    }
    lappend outputs [$driver findITerm X]
    set inst $driver
  }
  foreach inst [$::block getInsts] {
    if {[string match clkbuf_*_${name}_net [$inst getName]]} {
      lappend outputs [$inst findITerm X]
    }
  }
  return $outputs
}

# The driver is chosen as hang_early chooses, by its arrival plus the
# buffer's delay against the mean less the lead, and by its distance
set band_sram_buffer sg13g2_buf_8
set band_sram_delay  0.15
proc hang_in_band {clock entries} {
  set mean   [mean_clock_arrival $clock slow]
  set groups [dict create]
  foreach entry $entries {
    lassign $entry pin lead name
    dict lappend groups $name [list $pin $lead]
  }
  dict for {name group} $groups {
    set lead 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry pin pin_lead
      lassign [$pin getAvgXY] found x y
      set lead  [expr {$lead + $pin_lead / [llength $group]}]
      set sum_x [expr {$sum_x + $x / double([llength $group])}]
      set sum_y [expr {$sum_y + $y / double([llength $group])}]
    }
    set target [expr {$mean - $lead}]
    set best ""
    foreach output [band_drivers $name] {
      if {[llength [[$output getNet] getITerms]] > 7} {
        continue
      }
      set inst    [$output getInst]
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise 1]
      set arrival [expr {[sta::time_sta_ui [dict get $arrival $clock slow]] + $::band_sram_delay}]
      lassign [$output getAvgXY] found x y
      set distance [expr {(abs($x - $sum_x) + abs($y - $sum_y)) / double($::dbu)}]
      set cost [expr {abs($arrival - $target) + 0.0003 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best      $output
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "no driver of $name with room for its SRAM clock buffer"
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::band_sram_buffer] ${name}_sram_clock]
    $buffer setLocation {*}[[$best getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_sram_clock_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm X] connect $net
    foreach entry $group {
      [lindex $entry 0] connect $net
    }
    puts [format "Early clock in %s: %d SRAM clock pins on %s after %s, target %.3f ns" \
      $name [llength $group] [$buffer getName] [[$best getNet] getName] $target]
  }
  estimate_parasitics -placement
}

set band_early {}
dict for {port entries} $early_pins {
  set rest {}
  foreach entry $entries {
    set name [band_of_pin [lindex $entry 0]]
    if {$port eq "core_clk" && $name ne ""} {
      lappend band_early [list {*}$entry $name]
    } else {
      lappend rest $entry
    }
  }
  dict set early_pins $port $rest
}
if {$band_early ne ""} {
  hang_in_band core_clk $band_early
}
dict for {port entries} $early_pins {
  if {$entries ne ""} {
    hang_early $port $entries
  }
}
