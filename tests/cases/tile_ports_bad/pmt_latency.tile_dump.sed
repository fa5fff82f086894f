# ===========================================================================
# pmt_latency.tile_dump.sed: wait count frozen in the prompt output register
# ===========================================================================
s/pmt_data\[7:0\] <= pmt_data\[7:0\] + 8'd1;/pmt_data[7:0] <= pmt_data[7:0];/
