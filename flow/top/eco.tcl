# ===========================================================================
# eco.tcl: top repairs on the routed database
# ===========================================================================

# Electrical limits on extracted loads first, then setup by sizing as in
# placement, and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 100 -skip_buffer_removal {*}$repair_timing_args
repair_timing -hold  -hold_margin  0.03 -allow_setup_violations
slack_figures repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
