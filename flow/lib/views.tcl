# ===========================================================================
# views.tcl: abstract and timing view of a hardened level
# ===========================================================================

set level     $::env(LEVEL)
set build_dir build/$level

# One corner in the session, or the fast view takes the slow clock-to-output
set corner_roles [list $::env(ROLE)]
source flow/lib/setup.tcl
read_db $build_dir/$::env(STAGE).odb
setup_layers
estimate_parasitics -placement

# The port drivers stay out, because write_timing_model counts them into
# every arc
set views_without_drivers 1
read_sdc constraints/${level}_func.sdc

write_timing_model -library_name ${design}_$::env(ROLE) -cell_name $design $build_dir/${design}_$::env(ROLE).lib
if {$::env(ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
