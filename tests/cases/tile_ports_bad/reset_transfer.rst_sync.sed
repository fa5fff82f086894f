# ===========================================================================
# reset_transfer.rst_sync.sed: reset released after one synchronizer stage
# ===========================================================================
s/stage2_q <= stage1_q;/stage2_q <= 1'b1;/
