# ===========================================================================
# reset_first_access.rst_sync.sed: reset released after three stages
# ===========================================================================
s/^  logic stage2_q;/  logic stage2_q;\n  logic stage3_q;/
s/^      stage2_q <= 1'b0;/      stage2_q <= 1'b0;\n      stage3_q <= 1'b0;/
s/^      stage2_q <= stage1_q;/      stage3_q <= stage1_q;\n      stage2_q <= stage3_q;/
