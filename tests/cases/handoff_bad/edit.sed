# ===========================================================================
# edit.sed: hand-off SDC without the core clock's hold uncertainty
# ===========================================================================

/^set_clock_uncertainty -hold 0\.050000 core_clk$/d
