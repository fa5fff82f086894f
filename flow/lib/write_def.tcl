# ===========================================================================
# write_def.tcl: DEF of one stage for pictures
# ===========================================================================

read_db build/$::env(LEVEL)/$::env(STAGE).odb
write_def build/$::env(LEVEL)/$::env(STAGE).def
