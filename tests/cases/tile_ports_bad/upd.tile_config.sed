# ===========================================================================
# upd.tile_config.sed: update kept when a register write meets it
# ===========================================================================
s/ & ~(band_select\[band\] & access_write)//
