# ===========================================================================
# setup.tcl: OpenROAD session setup shared by every stage
# ===========================================================================

source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count 8

# Physical views
proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::sram_macros {
    read_lef [sram_lef $macro]
  }
  foreach block $::hard_blocks {
    read_lef $::block_views($block,lef)
  }
}

# Timing views, one corner per role
if {![info exists corner_roles]} {
  set corner_roles {slow fast}
}
define_corners {*}$corner_roles
foreach role $corner_roles {
  read_liberty -corner $role [cell_lib $role]
  foreach macro $sram_macros {
    read_liberty -corner $role [sram_lib $macro $role]
  }
  foreach block $hard_blocks {
    read_liberty -corner $role $block_views($block,$role)
  }
}

# Before the tree, the SRAM clock pins of a level that sets sram_lead are
# timed at the lead that its clock script will give them
proc ideal_sram_lead {} {
  if {[info exists ::sram_lead]} {
    foreach macro $::sram_macros {
      set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro" *] -filter "name == A_CLK || name == B_CLK"]
      if {$pins ne ""} {
        set_clock_latency [expr {-$::sram_lead}] $pins
      }
    }
  }
}

# The flow times both modes at once: the test controls stay free, so that
# repair also sees the shift paths. A scan input between two functional
# clocks is then timed at their closest common edges, which shift never
# has, so a level with several functional clocks leaves the setup of its
# scan inputs to the shift reports.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists ::scan_setup_in_shift] && $::scan_setup_in_shift} {
    set_false_path -setup -to [get_pins -quiet */SCD]
  }
}

# Parasitic estimates and layers, once a database is loaded
proc setup_layers {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_dont_use $::dont_use_cells
}
