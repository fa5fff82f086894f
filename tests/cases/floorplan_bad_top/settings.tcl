# ===========================================================================
# settings.tcl: top settings that the placed top does not meet
# ===========================================================================

# Inner bank pair listed lower SRAM first
set south_pairs {
  {u_loop_state.u_bank3* u_loop_state.u_bank2*}
  {u_loop_state.u_bank0* u_loop_state.u_bank1*}
}

# Strip limit below the south stack's strips
set strip_limit 0.50

# North pins over the strip that they do not use
set north_pin_strip west
