# ===========================================================================
# settings.tcl: tile settings with the interface pins on the wrong edge
# ===========================================================================

# The tile's interface faces the center column, so pins on the west edge
# must be rejected by the floorplan check
set pin_edge left
