# ===========================================================================
# reset_memory.code_mem.sed: code memory written while the tile is in reset
# ===========================================================================
s/enable_q <= 1'b0;/enable_q <= 1'b1;/
s/write_q <= write;/write_q <= write | ~rst_n;/
