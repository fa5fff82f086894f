# ===========================================================================
# misplace_epoch.sed: E5 integrations ended half a code period late
# ===========================================================================
# Each E5 integration then ends at chip 5,114 and spans two secondary chips,
# so its prompt cancels whenever they differ and the drift run must fail on
# prompt power
s/^\(    assign chip_epoch = \)chip_last;$/\1(chip_q == 14'd5114);/
