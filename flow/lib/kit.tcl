# ===========================================================================
# kit.tcl: IHP SG13G2 library and technology paths
# ===========================================================================

set kit_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Corners by role
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ)  typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C

# The SRAM views of the fast corner are characterized at -55 C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

proc cell_lib {role} {
  return $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$::cell_corner($role).lib
}

proc sram_lib {name role} {
  return $::kit_ref/sg13g2_sram/lib/${name}_$::sram_corner($role).lib
}

proc sram_lef {name} {
  return $::kit_ref/sg13g2_sram/lef/$name.lef
}

# Cells kept out of repair
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
}

# Synthesis maps plain flops only, since scan flops are swapped in on the floorplan
set synth_dont_use [concat $dont_use_cells {sg13g2_sdf* sg13g2_dl*}]

set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
