# ===========================================================================
# scan_chains.tcl: scan chains stitched by location, lockup latches
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster [lindex $tie_high 0]]

# Lane height of the serpentine inside a chain's band, in um
set lane_height 35.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} { expr {[lindex $a 1] - [lindex $b 1]} }
proc by_y {a b} { expr {[lindex $a 2] - [lindex $b 2]} }

# Splits {inst x y} items into count groups of equal size along one axis
proc split_even {items count command} {
  set sorted [lsort -command $command $items]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $sorted] / $count}]
    set last  [expr {($k + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Orders a band in an even number of lanes that alternate in direction, so
# that the chain leaves from and returns to the side of start_x
proc serpentine {items start_x} {
  set ys [lmap item $items {lindex $item 2}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set lanes [expr {max(2, 2 * round(($high - $low) / $::dbu / $::lane_height / 2.0))}]
  set step  [expr {double($high - $low + 1) / $lanes}]
  set xs [lmap item $items {lindex $item 1}]
  set from_east [expr {abs($start_x - [tcl::mathfunc::max {*}$xs]) < abs($start_x - [tcl::mathfunc::min {*}$xs])}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach item $items {
      if {min($lanes - 1, int(([lindex $item 2] - $low) / $step)) == $lane} {
        lappend members $item
      }
    }
    set decreasing [expr {($lane % 2 == 0) == $from_east}]
    lappend order {*}[lsort -command by_x {*}[expr {$decreasing ? "-decreasing" : ""}] $members]
  }
  return $order
}

proc clock_net {inst} {
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no clock pin"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# The latch is transparent while the clock of the flop before it is low,
# and its reset is tied inactive
proc lockup_latch {name data_net clock_net location {output ""}} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie   [odb::dbInst_create $::block $::tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $::block ${name}_reset_b]
  [$tie findITerm [lindex $::tie_high 1]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block ${name}_q]
  }
  [$latch findITerm Q] connect $output
  return $output
}

# ---------------------------------------------------------------------------
# Flops and chain ends
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list $inst {*}[center $inst]]
  }
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}

# A chain starts at its scan_in port, or where a hardened block's chain of
# the same number leaves it
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
set heads {}
if {$tiles eq ""} {
  set regions [list $flops]
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$k\]"]
      $bterm connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend heads [list $net [$box xMin]]
  }
} else {
  set per_tile [expr {$chain_count / [llength $tiles]}]
  for {set k 0} {$k < $chain_count} {incr k} {
    set tile [lindex $tiles [expr {$k / $per_tile}]]
    set iterm [$tile findITerm "scan_out\[[expr {$k % $per_tile}]\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$tile getName]_scan_out_$k]
      $iterm connect $net
    }
    lappend heads [list $net [lindex [center $tile] 0]]
  }
  # The top's flops form one quadrant for each tile, matched to the
  # nearest tile
  set regions {}
  foreach half [split_even $flops 2 by_y] {
    foreach quadrant [split_even $half 2 by_x] {
      set xs [lmap item $quadrant {lindex $item 1}]
      set ys [lmap item $quadrant {lindex $item 2}]
      set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set best ""
      foreach tile $tiles {
        lassign [center $tile] x y
        set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {[lsearch [dict keys $regions] [$tile getName]] < 0 && ($best eq "" || $distance < $best_distance)} {
          set best $tile
          set best_distance $distance
        }
      }
      dict set regions [$best getName] $quadrant
    }
  }
  set regions [lmap tile $tiles {dict get $regions [$tile getName]}]
}

# A clock group must not end on the first stage of a synchronizer, whose
# output would then reach a lockup latch or a port beside its second stage.
# The last such flop is moved ahead of the last other flop of the group.
set synchronizer_first {*sync*stage1_q*}

proc sync_last {members} {
  set last [llength $members]
  while {$last > 0 && [string match $::synchronizer_first [[lindex $members [incr last -1]] getName]]} {}
  return [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# Bands of equal flop count, north to south, then a serpentine in each.
# Flops of one clock net stay together, with a lockup latch where the clock
# net changes. The group of the level's main clock net, which clocks most
# flops, comes last, so that every chain leaves on the core clock as the
# port budgets assume.
set clock_counts [dict create]
foreach item $flops {
  dict incr clock_counts [[clock_net [lindex $item 0]] getName]
}
set main_clock [lindex [lsort -integer -index 1 -decreasing [lmap {name count} $clock_counts {list $name $count}]] 0 0]

set per_region [expr {$chain_count / [llength $regions]}]
set chains {}
foreach region $regions {
  foreach band [lreverse [split_even $region $per_region by_y]] {
    set k [llength $chains]
    set order [serpentine $band [lindex $heads $k 1]]
    set groups [dict create]
    foreach item $order {
      dict lappend groups [[clock_net [lindex $item 0]] getName] [lindex $item 0]
    }
    set chain {}
    dict for {name members} $groups {
      if {$name ne $main_clock} {
        lappend chain {*}[sync_last $members]
      }
    }
    if {[dict exists $groups $main_clock]} {
      lappend chain {*}[sync_last [dict get $groups $main_clock]]
    }
    lappend chains $chain
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
set report [open $build_dir/4_scan_chains.txt w]
set latch_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set data_net [lindex $heads $k 0]
  set previous ""
  set latches 0
  set length 0
  foreach inst $chain {
    if {$previous ne "" && [clock_net $previous] ne [clock_net $inst]} {
      set data_net [lockup_latch scan_lockup_${k}_$latches $data_net [clock_net $previous] [center $previous]]
      puts $report "chain $k scan_lockup_${k}_$latches"
      incr latches
    }
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    [$inst findITerm SCD] connect $data_net
    puts $report "chain $k [$inst getName]"
    set data_net [output_net $inst]
    set previous $inst
  }

  # End latch, which drives the scan_out port in place of its tie cell and
  # stands beside the port, so that its half cycle is not spent on the wire
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$driver getMaster] getName] ne [lindex $tie_low 0]} {
      error "scan_out\[$k\] reaches [$driver getName], not only its tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set box [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set location [list [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, [$box xMin]))}] \
                     [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, [$box yMin]))}]]
  lockup_latch scan_lockup_${k}_$latches $data_net [clock_net $previous] $location $port_net
  puts $report "chain $k scan_lockup_${k}_$latches"
  incr latches
  incr latch_count $latches
  puts [format "Chain %2d: %5d flops, %d lockup latches, %.0f um between flops" \
    $k [llength $chain] $latches [expr {double($length) / $dbu}]]
}
close $report
puts "Scan: $chain_count chains, [llength $flops] flops, $latch_count lockup latches"

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/4_scan.odb
