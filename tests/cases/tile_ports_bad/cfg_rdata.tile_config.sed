# ===========================================================================
# cfg_rdata.tile_config.sed: register read word with bit 8 inverted
# ===========================================================================
s/cfg_rdata <= register_rdata;/cfg_rdata <= register_rdata ^ 32'h100;/
