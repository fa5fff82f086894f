# ===========================================================================
# scan.tcl: scan flops swapped in, enable from the port
# ===========================================================================

# Swap before the power grid exists, since scan_replace crashes on IHP once
# the grid is built
scan_replace

# Shift enable
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL"} {
    $enable_pin connect $scan_enable
  }
}
