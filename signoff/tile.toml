# ===========================================================================
# tile.toml: sign-off configuration of the channel tile
# ===========================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/6_final.odb"
gds   = "build/tile/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is registered on both sides of the tile edge, and the top takes
# 40% of the core period outside the tile (specification, Tile port budgets)
[[timing.port]]
name      = ["smp_*", "upd_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "pmt_ready", "dmp_ready", "dmp_sel*", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]

[[timing.port]]
name      = ["cfg_ack", "cfg_rdata*", "pmt_valid", "pmt_data*", "pmt_tag*", "dmp_pending*", "dmp_half*", "dmp_valid", "dmp_data*", "dmp_tag*", "dmp_last", "dmp_overrun", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.3]

# Scan shift: tester share of the scan period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bench builds the whole block around the tile, so the top's SRAMs need
# their models too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in on the floorplan and the chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch before scan_out, since the chain leaves the tile there"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "raw block reset into the tile's own reset synchronizer"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
# The block bench sees the tile only through the top, so its own port rules
# have a bench of their own
[[extra_bench]]
top      = "trk_tile_tb"
files    = ["tb/tile/trk_tile_tb.sv"]
plusargs = ["+test=cfg", "+test=prompt", "+test=dump", "+test=resets"]

# The block bench runs every E5 stream in step with E1, so the tile's
# dmp_half flags decide no job there. The late E5 run builds the block
# around the tile and trails E1 with E5 on all 16 satellites, before and
# past the E1 half point.
[[extra_bench]]
top      = "e5_late_tb"
files    = ["rtl/lib/sram_1p_256x64.sv", "rtl/lib/sram_2p_512x32.sv", "rtl/top/*.sv", "tb/faults/e5_late_tb.sv"]
inc      = ["tb/faults"]
plusargs = ["+run=e5_late"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
# Tracking window only, first sample of the first integration to the last
# dump, since the run spends most of its time loading registers and code
from_ns  = 109000
to_ns    = 126000

# Clock gating: at least 40% below release 1.0 over the same window, which
# was 122.1 mW for the tile, u_tile0 of the workload run (runs/power_1_0_window.rst)
[[goal]]
figure = "power_mw"
max    = 73.2
