# ===========================================================================
# layers.tcl: global routing capacity by layer
# ===========================================================================

# Metal2 holds most pin access, so it is kept lightest to speed up the
# detailed router. The top's floorplan counts strip tracks with these too.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
