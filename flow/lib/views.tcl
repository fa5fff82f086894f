# ===========================================================================
# views.tcl: abstract and timing view of a hardened level
# ===========================================================================

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set role      $::env(ROLE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

# One corner in the session, or the fast view takes the slow clock-to-output
set corner_roles [list $role]
source flow/lib/setup.tcl
read_db $build_dir/$stage.odb

# The port drivers stay out, because write_timing_model counts them into
# every arc
set views_without_drivers 1

# The routed level is timed on its extracted parasitics with the built tree,
# and an unrouted one on estimates with ideal clocks
set spef $build_dir/${stage}_$role.spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
} else {
  # A stage with the tree built (the top's early start) keeps its tree's
  # latency in the view, and a placed one has ideal clocks
  setup_layers
  estimate_parasitics -placement
  if {$stage ne "3_place"} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/${level}_func.sdc
  if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
  }
}

write_timing_model -library_name ${design}_$role -cell_name $design $build_dir/${design}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

  # Gate area on each input pin of the abstract, which has none of its
  # own, so that the next level's check_antennas judges the nets into it.
  # 0.06 um2 is below the smallest gate of the kit's cells.
  set lef_file [open $build_dir/$design.lef]
  set lef_lines [split [read $lef_file] "\n"]
  close $lef_file
  set lef_file [open $build_dir/$design.lef w]
  foreach line $lef_lines {
    puts $lef_file $line
    if {[string trim $line] eq "DIRECTION INPUT ;"} {
      puts $lef_file "    ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $lef_file
}
