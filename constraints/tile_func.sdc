# ===========================================================================
# tile_func.sdc: channel tile constraints, functional mode
# ===========================================================================

set core_period 8.145
set port_delay  3.3

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.245 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The tile's timing views are written without the drivers, which
# write_timing_model would count into every arc
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets on core_clk
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set clocked_inputs [get_ports -filter "direction == input" {smp_* upd_* cfg_* pmt_* dmp_* scan_in*}]
set_input_delay  {*}$outside -max $port_delay $clocked_inputs
set_input_delay  {*}$outside -min 0.0         $clocked_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0         [all_outputs]

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------
# core_rst_n is the raw block reset and only reaches the tile's reset
# synchronizer, so its assertion is bounded to one core period and its hold
# is not checked
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
