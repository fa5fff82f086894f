# ===========================================================================
# antenna_eco.tcl: diodes for the gates that the antenna deck flags
# ===========================================================================
# check_antennas sees neither the gates and metal inside a tile or an SRAM
# nor a diode that only a higher metal joins, and it read 198.05 on a gate
# of the top that the kit's deck, which also counts the cell's own Metal1
# pin, read as 200.5. This round reads the gates that the project's antenna
# deck (flow/checks_antenna.mk) flags on a GDS of the last ECO round, and
# gives each one's net a diode beside the gate:
#
# - a gate of a cell of the top gets a diode beside that cell, on each of
#   the cell's signal inputs, since the deck names the gate's place and not
#   its pin;
# - a gate inside a placed tile is found in the tile's list of the cells on
#   its ports (flow/lib/port_gates.tcl), and the tile's pin gets a diode
#   just outside the tile's halo, as the route stage gives each macro input;
# - a gate inside an SRAM, or at a place that no cell holds, is reported
#   and left, and the final antenna check then shows it.
#
# Only the new diodes move in the legalization, the nets that they join are
# routed again, and the round ends with check_antennas as the ECO rounds do.
# ANTENNA_POINTS names the deck's gates ("rule ratio x y" in microns), and
# PORT_GATES the tile's list of the cells on its ports.

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set from      $::env(ECO_FROM)
set to        $::env(ECO_TO)
source flow/lib/setup.tcl
read_db $build_dir/$from.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
setup_layers

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clear  [expr {round(($macro_halo + 2.0) * $dbu)}]

# ---------------------------------------------------------------------------
# The deck's gates
# ---------------------------------------------------------------------------
set points {}
set handle [open $::env(ANTENNA_POINTS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
    error "unread line in $::env(ANTENNA_POINTS): $line"
  }
  lassign $line rule ratio x y
  lappend points [list $rule $ratio [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $handle
puts "ECO: [llength $points] gates over the antenna limit on the GDS of $from"

# Each tile's cells on its ports, in the tile's own units
set port_gates {}
if {[llength $hard_blocks] != 1} {
  error "PORT_GATES lists the cells of one block, and the level has: $hard_blocks"
}
foreach block_name $hard_blocks {
  set handle [open $::env(PORT_GATES)]
  set block_dbu ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^# dbu (\d+)} $line -> block_dbu]} {
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend port_gates [list $block_name {*}$line]
  }
  close $handle
  if {$block_dbu != $dbu} {
    error "$::env(PORT_GATES) is in $block_dbu units a micron, the top in $dbu"
  }
}

# A point of the top in the coordinates of a placed block
proc block_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MY   { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    MX   { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "[$inst getName] has orientation [$inst getOrient]" }
  }
}

# The cell at each point: a cell of the top wins over the block around it
set found [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set index 0
  foreach point $points {
    lassign $point rule ratio x y
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      if {![dict exists $found $index] || [[[dict get $found $index] getMaster] isBlock]} {
        dict set found $index $inst
      }
    }
    incr index
  }
}

# Diode sites: net name -> list of net, x, y, what it protects
set sites [dict create]
set unmapped 0
set index 0
foreach point $points {
  lassign $point rule ratio x y
  set where [format "%s %.1f at (%.3f, %.3f)" $rule $ratio [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $found $index]} {
    puts "ECO: $where: no cell there, left"
    incr unmapped
    incr index
    continue
  }
  set inst [dict get $found $index]
  set master [$inst getMaster]
  incr index
  if {![$master isBlock]} {
    set box [$inst getBBox]
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      dict set sites [$net getName] [list $net [$box xMax] [$box yMin] [$iterm getName]]
      incr count
    }
    puts "ECO: $where: [$inst getName] ([$master getName]), $count input nets"
    continue
  }
  if {[$master getName] ni $hard_blocks} {
    puts "ECO: $where: inside [$inst getName] ([$master getName]), left"
    incr unmapped
    continue
  }
  lassign [block_point $inst $x $y] bx by
  set ports {}
  foreach entry $port_gates {
    lassign $entry block_name port x0 y0 x1 y1
    if {$block_name eq [$master getName] && $x0 <= $bx && $bx <= $x1 && $y0 <= $by && $by <= $y1 && $port ni $ports} {
      lappend ports $port
    }
  }
  if {$ports eq ""} {
    puts "ECO: $where: inside [$inst getName], on no port's cell, left"
    incr unmapped
    continue
  }
  set box [$inst getBBox]
  foreach port $ports {
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "ECO: $where: [$inst getName]/$port has no net, left"
      incr unmapped
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set px [expr {[$box xMin] - $clear}] }
      1 { set px [expr {[$box xMax] + $clear}] }
      2 { set py [expr {[$box yMin] - $clear}] }
      3 { set py [expr {[$box yMax] + $clear}] }
    }
    dict set sites [$net getName] [list $net $px $py "[$inst getName]/$port"]
    puts "ECO: $where: inside [$inst getName], on port $port"
  }
}

# ---------------------------------------------------------------------------
# Diodes, placed beside what they protect
# ---------------------------------------------------------------------------
global_route -start_incremental

set core [$block getCoreArea]
set diodes {}
set count 0
dict for {name site} $sites {
  lassign $site net x y target
  while {[$block findInst "antenna_eco_diode_$count"] ne "NULL"} {
    incr count
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode_master getHeight]))}]
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_diode_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes [list $diode $x $y $target]
}
puts "ECO: [llength $diodes] diodes added, $unmapped gates left unmapped"

set held {}
# Only the new diodes move; the diodes of earlier stages stay too
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "antenna_eco_diode_*" [$inst getName]]} {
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

foreach entry $diodes {
  lassign $entry diode x y target
  set location [$diode getLocation]
  set moved [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) / $dbu}]
  puts [format "ECO: %s for %s, %.1f um from its site" [$diode getName] $target $moved]
}

set nets [dict create]
foreach entry $diodes {
  set net [[[lindex $entry 0] findITerm A] getNet]
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/${to}_congestion.rpt

set route_args [list \
  -output_drc           $build_dir/${to}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1]
if {[llength $diodes] > 0} {
  detailed_route {*}$route_args
}

set antenna_diode sg13g2_antennanp
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/${to}_antennas.rpt

write_db $build_dir/$to.odb
