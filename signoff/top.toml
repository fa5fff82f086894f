# ===========================================================================
# top.toml: sign-off configuration of the Braunite-TRK top
# ===========================================================================

include = ["signoff/top.limits.toml", "signoff/top_sources.toml"]
design  = "designs/top.json"

# The sample clocks are core/2 and core/3 with rising edges aligned
related_clocks = [["core_clk", "e5_clk", "e1_clk"]]

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/6_final.odb"
gds   = "build/top/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# The scan ports are idle in func and keep the scan budget of 30% of the
# period there, of the core period
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.443]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.443]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "trk_tile"
lef  = "build/tile/trk_tile.lef"
gds  = "build/tile/6_final.gds"
lib  = { slow = "build/tile/trk_tile_slow.lib", typical = "build/tile/trk_tile_typ.lib", fast = "build/tile/trk_tile_fast.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in on the floorplan and the chains are stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register access is a 32-bit word, so the byte address bits are not decoded"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another and before scan_out"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Each tile deasserts core_rst_n through its own two-flop synchronizer, which
# the tile's crossing check covers
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_tile0.core_rst_n", "u_tile1.core_rst_n", "u_tile2.core_rst_n", "u_tile3.core_rst_n"]
modes  = ["func"]
reason = "the tiles synchronize core_rst_n inside, where the tile's own sign-off checks the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "e1_rst_n", "e5_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "raw domain resets into the reset synchronizers of their own domains and into the two-flop synchronizers that carry each domain's reset state to its neighbours"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.req_q", "u_cfg_bridge.ack_q"]
reason = "request and acknowledge toggles of the bridge's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_meas_queue.g_wr_sync*.u_sync.data_in", "u_meas_queue.g_rd_sync*.u_sync.data_in"]
reason = "Gray write and read pointers of the measurement queue"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.entry_q*", "u_cfg_bridge.resp_q*"]
reason = "the bridge's head entry and read answer have no reset and change only while their toggle is low or as it falls, so each is held from the toggle's rise until the other half has taken it after the synchronizer or dropped the access, also over a reset of either domain"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
# The block bench runs every E5 stream in step with E1, so a job window's
# close decides no job there. The late E5 run trails E1 with E5 on all 16
# satellites, before and past the E1 half point, so that a fault in one
# slot's dmp_half flag or in the window fails a run of the coverage and
# mutant checks.
[[extra_bench]]
top      = "e5_late_tb"
files    = ["tb/faults/e5_late_tb.sv"]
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
# was 594.3 mW for the block, its four tiles included (runs/power_1_0_window.rst)
[[goal]]
figure = "power_mw"
max    = 356.5

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Release 1.2 sizes the center column from its content: at most 15.5 mm2,
# against release 1.1's 19,509,169 um2
[[goal]]
figure = "die_area_um2"
max    = 15500000
