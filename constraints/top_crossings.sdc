# ===========================================================================
# top_crossings.sdc: asynchronous resets and APB crossings, every mode
# ===========================================================================

# Each bound is one core period without clock latency, so it holds whatever
# the trees do, and every exception is written on pins so that it also
# holds in shift, where all of these registers run on scan_clk.
set crossing_bound 8.145

# Both modes read these exceptions. In shift the two sides share scan_clk,
# and every pin whose hold is cut below is the functional input of a scan
# flop that scan_en holds on its scan input, so no capture is lost there.
# scripts/check_exceptions.tcl confirms that on the top's scan netlist.

# ---------------------------------------------------------------------------
# Raw resets
# ---------------------------------------------------------------------------
# The four resets are asynchronous. Each reaches only reset synchronizers
# and the first stage of a reset-state synchronizer in a neighbouring
# domain, so its assertion is bounded and its hold is not checked.
set raw_resets [get_ports {core_rst_n e1_rst_n e5_rst_n apb_presetn}]
set_max_delay -ignore_clock_latency $crossing_bound -from $raw_resets
set_false_path -hold -from $raw_resets

# ---------------------------------------------------------------------------
# APB to core
# ---------------------------------------------------------------------------
# The request toggle and the queue's Gray read pointer are captured only by
# the first stages of two-flop synchronizers
set apb_to_core_syncs [get_pins {u_cfg_bridge.u_req_sync.stage1_q_reg/D u_meas_queue.g_rd_sync*.u_sync.stage1_q_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $apb_to_core_syncs
set_false_path -hold -to $apb_to_core_syncs

# The bridge's head entry is held while its request is high and is taken
# only after the synchronized request, so its capture is bounded like the
# request itself
set bridge_head [get_pins u_cfg_bridge.entry_q*_reg/CLK]
set bridge_command [get_pins {u_cfg_bridge.cfg_write_reg/D u_cfg_bridge.cfg_addr*_reg/D u_cfg_bridge.cfg_wdata*_reg/D u_cfg_bridge.cmd_addr_q*_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from $bridge_head -to $bridge_command
set_false_path -hold -from $bridge_head -to $bridge_command

# ---------------------------------------------------------------------------
# Core to APB
# ---------------------------------------------------------------------------
# The acknowledge toggle and the queue's Gray write pointer are captured
# only by the first stages of two-flop synchronizers
set core_to_apb_syncs [get_pins {u_cfg_bridge.u_ack_sync.stage1_q_reg/D u_meas_queue.g_wr_sync*.u_sync.stage1_q_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $core_to_apb_syncs
set_false_path -hold -to $core_to_apb_syncs

# The bridge's read answer is held while the acknowledge is high and is
# taken only after the synchronized acknowledge
set bridge_answer [get_pins u_cfg_bridge.resp_q*_reg/CLK]
set bridge_read   [get_pins u_cfg_bridge.read_data*_reg/D]
set_max_delay -ignore_clock_latency $crossing_bound -from $bridge_answer -to $bridge_read
set_false_path -hold -from $bridge_answer -to $bridge_read
