# ===========================================================================
# gate_trees.tcl: gate clones, leaf buffers and balanced clock branches
# ===========================================================================

# Leaf buffers drive at most eight flops within a 60 um square
set gate_cell        sg13g2_slgcp_1
set gate_leaf_cell   sg13g2_buf_2
set gate_clone_size  4
set gate_clone_span  150.0
set gate_leaf_size   8
set gate_leaf_span   120.0
set enable_span      400.0

# Splits {iterm x y} items in two along the wider side of their box until
# each part holds at most size items within span um (x plus y extent)
proc gate_clusters {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set count [llength $items]
  if {$count <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  # Full clusters on the first side, so that few partial ones remain
  set first [expr {$count > $size ? min($count - 1, $size * max(1, round($count / (2.0 * $size)))) : $count / 2}]
  return [concat [gate_clusters [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [gate_clusters [lrange $sorted $first end] $size $span]]
}

proc gate_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1] / double([llength $items])}]
    set y [expr {$y + [lindex $item 2] / double([llength $items])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# One buffer at the centre of its loads, fed from a net, returning its
# output's item {iterm x y}
proc gate_buffer {master name input items} {
  set buffer [odb::dbInst_create $::block $master $name]
  lassign [gate_centre $items] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  return [list [$buffer findITerm A] $x $y]
}

# One buffer on a signal net at the centre of its loads
proc enable_buffer {master name input items} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign [gate_centre $items] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm X] connect $output
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  return [list [$buffer findITerm A] $x $y]
}

# Builds every gate's subtree and returns the gates' clock pins. A group's
# flops spread over up to 1.5 mm of the tile, and one gate driving them
# through root and middle buffers took up to 1.2 ns. The gate is therefore
# cloned for each cluster of up to four leaves within 150 um, every clone
# on the same enable and test enable, so that a gate stands where a middle
# buffer would and drives leaf buffers only. The kit's gate has one drive
# strength, and eight leaves over 250 um took it 0.55 ns.
proc build_gate_trees {} {
  set db      [ord::get_db]
  set leaf    [$db findMaster $::gate_leaf_cell]
  set pins    {}
  set gates   {}
  set clones  0
  set leaves  0
  set enable_buffers 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::gate_cell} {
      continue
    }
    lappend gates $inst
  }
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    set inputs {}
    foreach cluster [gate_clusters $sinks $::gate_leaf_size $::gate_leaf_span] {
      lappend inputs [gate_buffer $leaf gate_leaf_$leaves $net $cluster]
      incr leaves
    }
    set groups [gate_clusters $inputs $::gate_clone_size $::gate_clone_span]
    $inst setLocation {*}[gate_centre [lindex $groups 0]]
    lappend pins [$inst findITerm CLK]
    foreach group [lrange $groups 1 end] {
      set clone [odb::dbInst_create $::block [$inst getMaster] gate_clone_$clones]
      $clone setLocation {*}[gate_centre $group]
      $clone setPlacementStatus PLACED
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $::block gate_clone_${clones}_net]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
      lappend pins [$clone findITerm CLK]
      incr clones
    }

    # Test enables of the gate and its clones
    # On the gate's own scan enable net the clones put up to 45 loads on one
    # leaf of the enable tree, which route repair split into chains of the
    # smallest buffers. They take a tree of their own instead.
    set enables {}
    foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
      set owner [$iterm getInst]
      if {[$iterm isInputSignal] && [[$owner getMaster] getName] eq $::gate_cell
          && ($owner eq $inst || [string match gate_clone_* [$owner getName]])} {
        lappend enables [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    # Upper levels group by count alone, so that the tree always closes
    set enable_net [[$inst findITerm SCE] getNet]
    set cell       $::gate_leaf_cell
    set span       $::enable_span
    while {[llength $enables] > 1} {
      set inputs {}
      foreach cluster [gate_clusters $enables $::gate_leaf_size $span] {
        lappend inputs [enable_buffer $cell gate_enable_$enable_buffers $enable_net $cluster]
        incr enable_buffers
      }
      set enables $inputs
      set cell sg13g2_buf_4
      set span 1e9
    }
  }
  puts [format "Gate trees: %d gates, %d clones, %d leaf buffers, %d enable buffers" \
    [llength $gates] $clones $leaves $enable_buffers]
  return $pins
}

# Centre of a port's first pin, in dbu
proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves pins from a net onto a new branch behind a wide buffer at a
# location and returns the branch net
proc split_branch {net pins name location} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $buffer setSourceType NETLIST
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $::block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  return $branch
}

# Register clock pins below a net, through buffers and gates
proc branch_flop_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      # The tree builder's dummy loads drive nothing, and count for no flop
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[branch_flop_pins $output]
      }
    } elseif {$master eq $::gate_cell} {
      lappend pins {*}[branch_flop_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[string match clkload* [$inst getName]]} {
      continue
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_pin_arrival {pins clock} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $arrival $clock slow]} {
      error "$pin has no $clock arrival"
    }
    set total [expr {$total + [dict get $arrival $clock slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}

# Pads the earlier of two branches ahead of its split buffer until its
# flops' mean is the other's within 0.05 ns, and returns both means. Only
# the branch that starts early is padded: a pad that overshoots stays if it
# leaves a smaller difference, and padding then stops, since a pad on each
# branch adds its delay to both.
proc balance_branches {clock first second} {
  set master   [[ord::get_db] findMaster sg13g2_buf_4]
  set splits   [list [$::block findInst $first] [$::block findInst $second]]
  set pads     0
  set means [lmap split $splits {mean_pin_arrival [branch_flop_pins [[$split findITerm X] getNet]] $clock}]
  set early [expr {[lindex $means 0] < [lindex $means 1] ? 0 : 1}]
  set late  [expr {1 - $early}]
  set split [lindex $splits $early]
  while {1} {
    set short [expr {[lindex $means $late] - [lindex $means $early]}]
    if {$short <= 0.05 || $pads >= 40} {
      break
    }
    set pad [odb::dbInst_create $::block $master branch_pad_$pads]
    $pad setLocation {*}[$split getLocation]
    $pad setPlacementStatus PLACED
    set input [[$split findITerm A] getNet]
    [$split findITerm A] disconnect
    [$pad findITerm A] connect $input
    set net [odb::dbNet_create $::block branch_pad_${pads}_net]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    [$split findITerm A] connect $net
    incr pads
    estimate_parasitics -placement
    set means [lmap split_inst $splits {mean_pin_arrival [branch_flop_pins [[$split_inst findITerm X] getNet]] $clock}]
    puts [format "Branch pad before %s, %.3f ns short" [$split getName] $short]
    set over [expr {[lindex $means $early] - [lindex $means $late]}]
    if {$over > $short} {
      [$split findITerm A] disconnect
      [$split findITerm A] connect $input
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      set means [lmap split_inst $splits {mean_pin_arrival [branch_flop_pins [[$split_inst findITerm X] getNet]] $clock}]
      puts [format "Branch pad before %s taken out, %.3f ns over" [$split getName] $over]
      break
    }
    if {$over > 0.0} {
      break
    }
  }
  return $means
}

# Delays each early clock driver (a gate, or a leaf buffer of free flops)
# by buffers ahead of its clock pin, one for each whole 0.1 ns that its
# flops' mean lies more than 0.05 ns before the target, and returns the
# number of buffers
proc pad_early_drivers {clock drivers target} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set step   0.1
  set pads   0
  foreach driver $drivers {
    set input  [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    set mean   [mean_pin_arrival [branch_flop_pins [$output getNet]] $clock]
    set count  [expr {int(($target - $mean - 0.05) / $step)}]
    for {set k 0} {$k < $count} {incr k} {
      set pad [odb::dbInst_create $::block $master leaf_pad_$pads]
      $pad setLocation {*}[$driver getLocation]
      $pad setPlacementStatus PLACED
      set net [$input getNet]
      $input disconnect
      [$pad findITerm A] connect $net
      set padded [odb::dbNet_create $::block leaf_pad_${pads}_net]
      $padded setSigType CLOCK
      [$pad findITerm X] connect $padded
      $input connect $padded
      incr pads
    }
  }
  estimate_parasitics -placement
  return $pads
}
