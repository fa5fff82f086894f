# ===========================================================================
# finish.tcl: fill, final database, netlist and parasitics
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
read_db $build_dir/5_route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Decap cells stay out, since their Metal1 breaks spacing to routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Cut resistances as the technology LEF states them, because the estimates
# of earlier stages (set_layer_rc) are stored in the database
set tech [ord::get_db_tech]
set handle [open $tech_lef]
set lef [read $handle]
close $handle
foreach {match name body} [regexp -all -inline {\nLAYER (\w+)\n(.*?)\nEND \1} $lef] {
  if {[regexp {TYPE CUT} $body] && [regexp {\n\s*RESISTANCE ([\d.]+)} $body -> ohms]} {
    [$tech findLayer $name] setResistance $ohms
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef

# The rules are nominal. The slow and fast corners scale capacitance by the
# spread of the kit's other rule sets, as sign-off does.
foreach {role scale} {slow 1.12 typ 1.0 fast 0.88} {
  set input  [open $build_dir/6_final.spef]
  set output [open $build_dir/6_final_$role.spef w]
  set header [read $input 4096]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $header]
  fcopy $input $output
  close $input
  close $output
}
