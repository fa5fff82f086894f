# ===========================================================================
# setup.tcl: channel tile settings by stage
# ===========================================================================

# Design
set design       trk_tile
set rtl_files    [concat [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/tile/*.sv]]]
set sram_macros  {RM_IHPSG13_1P_512x64_c2_bm_bist}
set hard_blocks  {}
set block_macros {}
set core_period  8.145

# Floorplan
set utilization   0.52
set aspect_ratio  1.6
set core_margin   {10.08 11.34}
set macro_halo    30.0
set pin_layers    {Metal3 Metal5}
set signal_layers Metal2-Metal5

# Interfaces on the east edge in R0, north to south, within the span
# next to the channel between the tiles of a side. In the top that span
# faces the center column's logic, never an SRAM stack.
set pin_edge right
set pin_span 480.0
set pin_gap  10.0
set pin_groups {
  clock {core_clk core_rst_n}
  cfg   {cfg_*}
  upd   {upd_*}
  dmp   {dmp_*}
  scan  {scan_* test_mode}
  smp   {smp_*}
  pmt   {pmt_*}
}

# Placement
set place_density 0.60
set timing_driven 1
set repair_timing_args {}

# Clock tree
# The gate enables fan out over a channel-band to a gate per leaf cluster,
# and their routes came out up to 1.4 ns slower than the tree stage's
# estimates, so the stage repairs setup to 0.2 ns
set cts_setup_margin 0.2
