# ===========================================================================
# top_crossings.sdc: bad case, a hold exception on a scan enable pin
# ===========================================================================

# A scan enable pin is used in shift, so the exception check must reject it
set enable_pins [get_pins {u_cfg_bridge.u_req_sync.stage1_q_reg/SCE}]
set_false_path -hold -to $enable_pins
