# ===========================================================================
# database.tcl: placed top with a wide die and turned SRAMs
# ===========================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# Die and east tiles 1,500 um further east, which widens the column
set shift [expr {round(1500 * $dbu)}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
foreach name {u_tile1 u_tile3} {
  move [$block findInst $name] $shift 0
}

# Upper SRAM of the outer bank pair turned, so that its pins face the back
# of the inner pair
set sram [$block findInst u_loop_state.u_bank3.u_macro]
set box  [$sram getBBox]
set x0   [$box xMin]
set y0   [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MX
move $sram [expr {$x0 - [[$sram getBBox] xMin]}] [expr {$y0 - [[$sram getBBox] yMin]}]

# Upper SRAM of the inner bank pair 120 um further north, facing the
# south tiles' interface pins
move [$block findInst u_loop_state.u_bank1.u_macro] 0 [expr {round(120 * $dbu)}]

write_db $::env(BAD_DB)
