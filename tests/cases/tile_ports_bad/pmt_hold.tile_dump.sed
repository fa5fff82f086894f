# ===========================================================================
# pmt_hold.tile_dump.sed: prompt output register replaced without pmt_ready
# ===========================================================================
s/if (~pmt_valid | pmt_ready) begin/if (~pmt_valid | pmt_ready | prompt_valid_q) begin/
