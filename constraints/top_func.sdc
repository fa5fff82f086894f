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
# The chains are idle in this mode but still reach flops, so the ports keep
# the scan budget of 30% of the period, here of the core period
set scan_budget  [expr {0.3 * $core_period}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}[at_mean_arrival core_clk] -max $scan_budget $scan_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0.0          $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_budget $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0          $scan_outputs

# ---------------------------------------------------------------------------
# Scan hops into and out of apb_pclk
# ---------------------------------------------------------------------------
# A chain passes between clocks through a lockup latch or a tile's scan
# output. Between apb_pclk and the other clocks such a hop is a crossing
# between unrelated clocks. scan_en holds every scan mux on its functional
# input in this mode, so the hop carries nothing here, and it is bounded
# like the other crossings, by one core period without clock latency, with
# its hold cut. Hops between the related clocks are timed as ordinary paths.
set hops_from_apb {}
set hops_into_apb {}
foreach driver [get_pins -quiet {scan_lockup_*/Q u_tile*/scan_out*}] {
  set gate [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/GATE_N]
  set launch [expr {[llength $gate] ? [get_name [get_property $gate clocks]] : "core_clk"}]
  set endpoints {}
  set frontier [list $driver]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[string match */SCD [get_full_name $load]]} {
          lappend endpoints $load
        }
      }
    }
    set frontier $next
  }
  foreach endpoint $endpoints {
    set capture [get_name [get_property [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK] clocks]]
    if {$launch eq "apb_pclk" && $capture ne "apb_pclk"} {
      lappend hops_from_apb $endpoint
    } elseif {$launch ne "apb_pclk" && $capture eq "apb_pclk"} {
      lappend hops_into_apb $endpoint
    }
  }
}
set apb_clock [get_clocks apb_pclk]
if {[llength $hops_from_apb] > 0} {
  set_max_delay -ignore_clock_latency $core_period -from $apb_clock -to $hops_from_apb
  set_false_path -hold -from $apb_clock -to $hops_from_apb
}
if {[llength $hops_into_apb] > 0} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks {core_clk e1_clk e5_clk}] -to $hops_into_apb
  set_false_path -hold -from [get_clocks {core_clk e1_clk e5_clk}] -to $hops_into_apb
}

source constraints/top_crossings.sdc
