# ===========================================================================
# eco.tcl: top repairs on the routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Branches padded again
# ---------------------------------------------------------------------------
# The clock stage pads the e1_clk, e5_clk and apb_pclk branches on placement
# estimates. Routed and extracted, they reached their registers 0.2 to
# 0.9 ns before the core tree did. In shift all four trees carry scan_clk,
# and that gap was most of the block's skew, so the pads are set again on
# the extracted arrivals.
source flow/top/branches.tcl
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_*_clk_mux.u_mux} [$inst getName]]} {
    dict set muxes [get_name [get_property [get_pins [$inst getName]/X] clocks]] $inst
  }
}
pad_branches $muxes 0

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Electrical limits on extracted loads first, then setup by sizing as in
# placement, buffering where sizing can't help, and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 100 -skip_buffer_removal {*}$repair_timing_args

# The library has only one o21ai, so sizing leaves those that drive a long
# route. Buffering is left to the few paths that still miss, so that it
# stays short.
repair_timing -setup -setup_margin 0.05 -max_passes 20 -skip_buffer_removal -sequence buffer
repair_timing -hold  -hold_margin  0.03 -allow_setup_violations
slack_figures repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
