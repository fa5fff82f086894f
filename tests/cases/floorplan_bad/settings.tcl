# ===========================================================================
# settings.tcl: tile settings with the interface pins misplaced
# ===========================================================================

# The tile's interface faces the center column, so pins on the west edge
# must be rejected by the floorplan check
set pin_edge left

# The pins must also stay within their span of the channel corner
set pin_span 100.0
