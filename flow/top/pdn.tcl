# ===========================================================================
# pdn.tcl: top power grid, supply pins on TopMetal2
# ===========================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The chip feeds the TopMetal2 straps at their west and east ends only.
# They are 8 um wide, which halves their resistance against 4 um and gives
# the layer 32% density, above the kit's minimum of 25%, without fill.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0  -pitch 50.0 -offset 10.0
add_pdn_stripe  -grid core -layer TopMetal2 -width 8.0  -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Center SRAM grid, Metal5 across their upright Metal4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros -halo 2.0
add_pdn_stripe  -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles, joined from the core grid's TopMetal2 straps, which cross them,
# to their TopMetal1 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $hard_blocks -halo 0.0
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

pdngen
