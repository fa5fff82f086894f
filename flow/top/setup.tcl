# ===========================================================================
# setup.tcl: top partition settings by stage
# ===========================================================================

# Design
set design       trk_top
set rtl_files    [concat [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/top/*.sv]] [lsort [glob rtl/tile/*.sv]]]
set sram_macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set hard_blocks  {trk_tile}
set block_macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set core_period  8.145

# Views of the hardened tile, from the tile's build folder unless a trial
# names another
set tile_views [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "build/tile"}]
set block_views(trk_tile,lef)  $tile_views/trk_tile.lef
set block_views(trk_tile,slow) $tile_views/trk_tile_slow.lib
set block_views(trk_tile,typ)  $tile_views/trk_tile_typ.lib
set block_views(trk_tile,fast) $tile_views/trk_tile_fast.lib

# Floorplan
set core_margin   {20.16 18.90}
set tile_channel  40.0
set tile_orients  {R0 MY MX R180}
set macro_halo    30.0
set channel_gap   3.78
set signal_layers Metal2-Metal5

# Center column sized from its content. Release 1.1 grew from 802,036 um2
# of cells at the floorplan to 1,037,378 um2 in its final database, and
# the column's free area is planned at half that final area.
set cell_growth    1.293
set column_density 0.50

# SRAM stacks as facing pairs, each listed as {upper lower} from the die
# edge inward, with the band of their access logic between the pin edges
set north_pairs {
  {u_meas_queue.u_ram1* u_meas_queue.u_ram0*}
}
set south_pairs {
  {u_loop_state.u_bank3* u_loop_state.u_bank2*}
  {u_loop_state.u_bank1* u_loop_state.u_bank0*}
}
set pair_band 120.0

# Nets past a stack take at most this share of the vertical tracks of the
# strip beside it, and are planned at a smaller one
set strip_limit 0.70
set strip_plan  0.50

# North pins over the rows of one strip. South pins stand on the side of
# the tiles whose chains they carry, since one strip could not take them
# beside the south stack's SRAM nets (71% of its tracks).
set north_pin_strip east
set south_west_pins {scan_clk scan_en test_mode}
set south_east_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  set side [expr {($chain / 4) % 2 ? "east" : "west"}]
  lappend south_${side}_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Synthesis
# Every register of the RTL stays a register of its own. Merged copies (the
# top bits of a binary and a Gray pointer, repeated bits of a constant
# fraction, sign bits) left 149 registers of the RTL without a partner in
# the comparison of the final netlist with the RTL.
set keep_registers 1

# Block pins by edge
set west_pins  {e1_* e5a_* e5b_* core_clk e1_clk e5_clk core_rst_n e1_rst_n e5_rst_n}
set east_pins  {dump_*}
set north_pins {apb_*}
set south_pins {scan_* test_mode}

# Scan stitching
# Chains pass between the four functional clocks through lockup latches,
# and their setup is timed in shift only
set scan_setup_in_shift 1

# Clock tree
# SRAM clock pins lead their registers by 0.7 ns at the slow corner, which
# covers their input hold. The bank read paths cross the column and need
# that lead, so placement times them with it too.
set sram_lead 0.7

# Placement
# The scan enable, test mode and reset nets reach every register of the
# column and the four tiles. Repaired after placement, each buffer on them
# rebuilt a Steiner tree of several thousand pins and the repair ran for
# hours, so they are buffered by fanout before global placement.
set pre_placement_buffering 1
set place_density 0.60
# Placed by wire length alone, the trial outline left 204 global-route cells
# overflowing at the ends of the bank pairs' bands, and 11 with the
# placer's routability mode
set routability_driven 1
# Timing-driven global placement spent over 20 minutes in its first
# virtual repair on the top's long nets, so the top places by wire length
set timing_driven 0
# Window reads are captured beside their own bank, at most this far from it
set capture_rows  4

# The library's slew limit let repair drive the column's long nets through
# chains of the smallest buffers, so the top repairs to a tighter slew
set repair_slew 0.75

# Timing repair sizes and swaps only, because its buffering move made no
# progress in twenty minutes on the top
set repair_timing_args {-sequence sizeup,swap}
