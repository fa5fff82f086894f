# ===========================================================================
# cfg_ack.tile_config.sed: register accesses acknowledged a cycle early
# ===========================================================================
s/cfg_ack <= register_read_q | memory_done;/cfg_ack <= register_access | memory_done;/
