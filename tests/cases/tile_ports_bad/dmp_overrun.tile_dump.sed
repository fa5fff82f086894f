# ===========================================================================
# dmp_overrun.tile_dump.sed: overruns of the upper four channel-bands lost
# ===========================================================================
s/dmp_overrun <= |overrun_q;/dmp_overrun <= |overrun_q[7:0];/
