# ===========================================================================
# tie_reset.sed: prompt valid flop with its reset tied inactive
# ===========================================================================
# pmt_valid holds its value while no prompt word waits, so without its reset
# it stays unknown and the reset check must fail
/\\u_dump\.pmt_valid_reg /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
