# ===========================================================================
# layers.tcl: global routing capacity by layer
# ===========================================================================

# Metal2 holds most pin access, so it is kept lightest to speed up the
# detailed router. The top's floorplan counts strip tracks with these too.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# The top's answer store and its clock gating fill the column north of its
# middle, where these left 10,700 edges of overflow after the tree and
# global routing did not converge. The top gives the router more tracks.
if {$level eq "top"} {
  set layer_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.10 Metal5 0.10}
}
