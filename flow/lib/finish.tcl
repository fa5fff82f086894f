# ===========================================================================
# finish.tcl: fill, final database and netlist
# ===========================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/setup.tcl
# The database of the last ECO round
set from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_eco2"}]
read_db $build_dir/$from.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Decap cells stay out, since their Metal1 breaks spacing to routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Net names
# ---------------------------------------------------------------------------
# insert_buffer numbers its buffers and nets from one counter, so a net of
# the scan enable tree can carry the name of a buffer, which a Verilog
# netlist can't hold. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
}
puts "Nets renamed apart from cells: $renamed"

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

