# ===========================================================================
# extract.tcl: parasitics of a routed stage, one file a corner
# ===========================================================================

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/$stage.odb

# Cut resistances as the technology LEF states them, because the estimates
# of earlier stages (set_layer_rc) are stored in the database. Extraction
# drops the router's patches, so this session writes no database.
set tech [ord::get_db_tech]
set handle [open $tech_lef]
set cut 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE ([\d.]+)} $line -> ohms]} {
    [$tech findLayer $name] setResistance $ohms
  }
}
close $handle

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef

# The rules are nominal. The slow and fast corners scale capacitance by the
# spread of the kit's other rule sets, as sign-off does.
foreach {role scale} {slow 1.12 typ 1.0 fast 0.88} {
  set input  [open $build_dir/$stage.spef]
  set output [open $build_dir/${stage}_$role.spef w]
  set header [read $input 4096]
  # The date goes, so that the files change only when the parasitics do
  regsub {\*DATE "[^"]*"} $header {*DATE ""} header
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $header]
  fcopy $input $output
  close $input
  close $output
}
