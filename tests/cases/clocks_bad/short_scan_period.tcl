# ===========================================================================
# short_scan_period.tcl: scan clock too fast for the enable tree
# ===========================================================================

# A 1 ns period leaves 0.7 ns after the input delay, which is less than the
# four buffer levels of the enable tree and a setup take at the slow corner
set enable_period 1.0
