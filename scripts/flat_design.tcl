# ===========================================================================
# flat_design.tcl: top and tile netlists linked for one corner
# ===========================================================================

source flow/lib/kit.tcl
source flow/top/setup.tcl

set corner        $::env(CORNER)
set mode          $::env(MODE)
set top_netlist   $::env(TOP_NETLIST)
set tile_netlist  $::env(TILE_NETLIST)
set top_spef      $::env(TOP_SPEF)
set tile_spef     $::env(TILE_SPEF)
set memory_macros [concat $sram_macros $block_macros]
set load_start    [clock seconds]

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------
# The tile's own Liberty views stay out, so that its netlist is linked in
# their place
sta::set_thread_count 4
define_corners $corner
read_liberty [cell_lib $corner]
foreach macro $memory_macros {
  read_liberty [sram_lib $macro $corner]
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist
link_design trk_top

set tiles [get_cells -filter "ref_name == trk_tile" *]
if {[llength $tiles] != 4} {
  puts "FAIL tiles: [llength $tiles] instances of trk_tile, expected 4"
  exit 1
}
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$tile_spef ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
set sdc_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc
set_propagated_clock [all_clocks]
puts [format "INFO load %s %s: netlists and parasitics %d s, constraints %d s" $mode $corner \
  [expr {$sdc_start - $load_start}] [expr {[clock seconds] - $sdc_start}]]
