# ===========================================================================
# top_func.sdc: Braunite-TRK top constraints, functional mode
# ===========================================================================

set core_period 8.145

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The sample clocks are exact multiples of the core period with rising edges
# aligned at the ports, so every sample crossing is an ordinary synchronous
# path
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name e5_clk   -period 16.290       [get_ports e5_clk]
create_clock -name e1_clk   -period 24.435       [get_ports e1_clk]
create_clock -name apb_pclk -period 20.000       [get_ports apb_pclk]

set_clock_uncertainty -setup 0.245 [get_clocks core_clk]
set_clock_uncertainty -setup 0.489 [get_clocks e5_clk]
set_clock_uncertainty -setup 0.734 [get_clocks e1_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk e5_clk e1_clk apb_pclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the test controls low, so the root muxes pass the
# functional clocks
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# West edge: sample buses
# ---------------------------------------------------------------------------
set e1_inputs [get_ports {e1_data* e1_valid}]
set_input_delay {*}[at_mean_arrival e1_clk] -max 9.8 $e1_inputs
set_input_delay {*}[at_mean_arrival e1_clk] -min 0.0 $e1_inputs

set e5_inputs [get_ports {e5a_data* e5a_valid e5b_data* e5b_valid}]
set_input_delay {*}[at_mean_arrival e5_clk] -max 6.5 $e5_inputs
set_input_delay {*}[at_mean_arrival e5_clk] -min 0.0 $e5_inputs

# ---------------------------------------------------------------------------
# East edge: dump bus
# ---------------------------------------------------------------------------
set dump_outputs [get_ports {dump_data* dump_valid dump_tag*}]
set_output_delay {*}[at_mean_arrival core_clk] -max 3.3 $dump_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $dump_outputs

# ---------------------------------------------------------------------------
# North edge: APB3
# ---------------------------------------------------------------------------
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}[at_mean_arrival apb_pclk] -max 9.0 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}[at_mean_arrival apb_pclk] -max 9.0 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_pclk] -min 0.0 $apb_outputs

# ---------------------------------------------------------------------------
# South edge: scan chains
# ---------------------------------------------------------------------------
# The chains are idle in this mode but still reach flops, so the ports get
# the same share of the core period as the tile edge
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}[at_mean_arrival core_clk] -max 3.3 $scan_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0.0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3.3 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_outputs

# ---------------------------------------------------------------------------
# Scan inputs
# ---------------------------------------------------------------------------
# Here scan_en holds every scan mux on its functional input, but the flops'
# Liberty times the scan input's setup whatever the enable. Where a chain
# passes between apb_pclk flops and the others, those paths would be timed
# between unrelated clocks at their closest edges. The scan inputs' setup
# is timed in shift, where all flops run on scan_clk. Written with -to
# alone, since one with -through on every scan input slowed each timing
# update of the tree stage several times over.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
  set_false_path -setup -to $scan_data
}

source constraints/top_crossings.sdc
