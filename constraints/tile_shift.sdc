# ===========================================================================
# tile_shift.sdc: channel tile constraints, scan shift mode
# ===========================================================================

set scan_period 40.0
set port_delay  [expr {0.3 * $scan_period}]

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# The top's root mux puts scan_clk on the tile's only clock port
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds test_mode and scan_en high, which also masks the raw reset
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets on scan_clk
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set clocked_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $port_delay $clocked_inputs
set_input_delay  {*}$outside -min 0.0         $clocked_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0         [all_outputs]
