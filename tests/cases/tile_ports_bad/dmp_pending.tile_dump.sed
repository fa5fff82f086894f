# ===========================================================================
# dmp_pending.tile_dump.sed: pending dumps never marked as sent
# ===========================================================================
s/assign dump_sent\[band\] = sequence_q & sequence_beat_q/assign dump_sent[band] = 1'b0 \& sequence_beat_q/
