# ===========================================================================
# dmp_answer.tile_dump.sed: dmp_last only on a second beat
# ===========================================================================
s/dmp_last <= sequence_last;/dmp_last <= sequence_last \& sequence_beat_q;/
