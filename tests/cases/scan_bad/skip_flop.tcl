# ===========================================================================
# skip_flop.tcl: one scan flop left out of its chain
# ===========================================================================

# The prompt valid flop takes the scan data of the flop before it, so its
# chain is one flop short and the scan check must fail
set block [ord::get_db_block]
set flop  [$block findInst u_dump.pmt_valid_reg]
set scan_data [$flop findITerm SCD]

# Buffers that repair put on the scan path are passed over
set previous [[[$scan_data getNet] getFirstOutput] getInst]
while {[$previous findITerm SCD] eq "NULL"} {
  set previous [[[[$previous findITerm A] getNet] getFirstOutput] getInst]
}

set skipped_net [[$previous findITerm SCD] getNet]
$scan_data disconnect
$scan_data connect $skipped_net
puts "Skipped [$previous getName]: [$flop getName] takes its scan data from [$skipped_net getName]"
