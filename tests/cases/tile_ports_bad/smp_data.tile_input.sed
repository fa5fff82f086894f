# ===========================================================================
# smp_data.tile_input.sed: every E1 slot taken as holding a sample
# ===========================================================================
s/e1_valid_q     <= smp_e1_valid;/e1_valid_q     <= smp_e1_strobe;/
