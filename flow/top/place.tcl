# ===========================================================================
# place.tcl: window read captures anchored beside their banks
# ===========================================================================

# Placed by wire length, the 128 window read registers gathered near one
# south bank, 2.5 mm from the north bank, and the bank read paths were the
# top's worst at +0.007 ns. Each bank's registers stand in the rows outside
# its pin edge, under the bit's two read pins, and are held there through
# global placement.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_y     [[$block getCoreArea] yMin]

set anchored {}
for {set bank 0} {$bank < 4} {incr bank} {
  set macro [$block findInst u_loop_state.u_bank$bank.u_macro]
  if {$macro eq "NULL"} {
    error "no macro for loop state bank $bank"
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  if {$pins_up} {
    set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round($macro_halo * $dbu)}]
  }

  # Each register under its read pins
  set entries {}
  for {set bit 0} {$bit < 32} {incr bit} {
    # The database keeps the netlist's escaped brackets
    set index [expr {32 * $bank + $bit}]
    set flop [$block findInst "u_loop_state.window_word_q\\\[$index\\\]_reg"]
    if {$flop eq "NULL"} {
      error "no window read register for bank $bank bit $bit"
    }
    set pin_x 0.0
    foreach pin [list $bit [expr {$bit + 32}]] {
      set iterm [$macro findITerm "A_DOUT\[$pin\]"]
      if {$iterm eq "NULL"} {
        error "bank $bank has no read pin A_DOUT\[$pin\]"
      }
      lassign [$iterm getAvgXY] found x
      set pin_x [expr {$pin_x + $x / 2.0}]
    }
    lappend entries [list $pin_x $flop]
  }

  # Nearest free sites, left to right
  set next_x -1
  set row 0
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {max(round($pin_x / $site_width) * $site_width, $next_x)}]
    if {$x + $width > [$box xMax]} {
      incr row
      if {$row >= $capture_rows} {
        error "bank $bank: window read registers overflow $capture_rows rows"
      }
      set x [expr {round([$box xMin] / $site_width) * $site_width}]
    }
    if {$pins_up} {
      set rows [expr {int(ceil(($y - $core_y) / double($row_height))) + $row}]
    } else {
      set rows [expr {int(floor(($y - $core_y) / double($row_height))) - $row - 1}]
    }
    set row_y [expr {$core_y + $rows * $row_height}]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    lappend anchored $flop
    set next_x [expr {$x + $width}]
  }
}
puts "Anchored [llength $anchored] window read registers beside their banks"
