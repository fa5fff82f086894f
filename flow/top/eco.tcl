# ===========================================================================
# eco.tcl: top repairs on the routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Extracted parasitics kept through repair
# ---------------------------------------------------------------------------
# Nets that a repair move touches lose their extracted parasitics and are
# estimated again from placement. Near the bank SRAM stacks the routes run
# round the SRAMs at 1.7 to 4.4 times their Steiner length, so a pin swap
# or a resized gate on such a net looked 0.3 to 0.6 ns better than it was,
# and each round's routes took that back. The repair therefore only sizes,
# and after each pass every net whose pins are unchanged gets its extracted
# parasitics back, so that the next pass sees what the routes give.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Writes the extracted parasitics of the given nets alone
proc filter_spef {input output keep} {
  set in  [open $input]
  set out [open $output w]
  set names [dict create]
  set section header
  set copy 1
  while {[gets $in line] >= 0} {
    if {$section eq "header"} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names "*$index" [string map {\\ {}} $name]
      } elseif {[string match {\*D_NET *} $line]} {
        set section nets
      }
    }
    if {$section eq "nets" && [string match {\*D_NET *} $line]} {
      set key [lindex $line 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      set copy [dict exists $keep $name]
    }
    if {$copy} {
      puts $out $line
    }
  }
  close $in
  close $out
}

proc reread_unchanged {before title} {
  set after [net_pins]
  set keep [dict create]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      dict set keep $name 1
    }
  }
  foreach role $::corner_roles {
    set file $::build_dir/${::to}_reread_$role.spef
    filter_spef $::build_dir/${::from}_$role.spef $file $keep
    read_spef -corner $role $file
    file delete $file
  }
  puts "ECO: [dict size $keep] of [dict size $after] nets back on their extracted parasitics"
  slack_figures $title
}

# The pins of every net as routed and extracted
set extracted_pins [net_pins]

# ---------------------------------------------------------------------------
# Branches padded again
# ---------------------------------------------------------------------------
# The clock stage pads the e1_clk, e5_clk and apb_pclk branches on placement
# estimates. Routed and extracted, they reached their registers 0.2 to
# 0.9 ns before the core tree did. In shift all four trees carry scan_clk,
# and that gap was most of the block's skew, so the pads are set again on
# the extracted arrivals.
source flow/top/branches.tcl
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_*_clk_mux.u_mux} [$inst getName]]} {
    dict set muxes [get_name [get_property [get_pins [$inst getName]/X] clocks]] $inst
  }
}
pad_branches $muxes 0

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Electrical limits on extracted loads first, then setup by sizing as in
# placement, buffers after weak gates, and hold
repair_design -slew_margin 10 -cap_margin 10

# Macro outputs over their capacitance limit
# repair_design left two read data pins of a queue SRAM at 68 fF against
# 64 once extracted. Each such pin gets a buffer beside it, which the
# legalizer puts at the edge of the macro's halo.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set over {}
foreach line [split $cap_report "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    lappend over $name
  }
}
set macro_pins {}
foreach name $over {
  set inst [$block findInst [file dirname $name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend macro_pins [$inst findITerm [file tail $name]]
  }
}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 -buffer_name macro_buffer \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO: [llength $macro_pins] macro outputs buffered"

# Drivers still over a slew or capacitance limit
buffer_limit_nets

# Small buffers on long routes
# Placement's fanout and gain buffers stay sg13g2_buf_1 where their
# estimated loads were light. Routed beside the SRAM stacks, some drive
# 0.2 to 0.3 pF at 1.0 to 1.8 ns a stage, and sizing one of their loads up
# only slows them further. Each of them whose output slew exceeds
# weak_buffer_slew becomes an sg13g2_buf_8 before sizing.
set weak_buffer_slew 0.5
set upsized 0
foreach cell [get_cells -quiet {fanout* gain*}] {
  if {[get_property $cell ref_name] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $pin slew_max] > $weak_buffer_slew} {
    replace_cell $cell sg13g2_buf_8
    incr upsized
  }
}
puts "ECO: $upsized fanout and gain buffers made sg13g2_buf_8"

set setup_margin 0.4
foreach pass {1 2 3} {
  repair_timing -setup -setup_margin $setup_margin -max_passes 100 -skip_buffer_removal -sequence sizeup
  reread_unchanged $extracted_pins sized_$pass
}

# The library has only one o21ai, so sizing leaves those that drive a long
# route. On the bank read paths such a gate drove 40 fF with 0.6 ns of
# slew, and the buffering move of repair_timing left it alone. Each gate
# output on a path within the margin whose slew exceeds weak_slew gets a
# buffer beside it that takes over its route, and sizing runs again.
set weak_slew 0.3
set weak_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output" || [get_property $cell is_macro]} {
      continue
    }
    if {[get_property $pin slew_max] > $weak_slew} {
      dict set weak_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $cell]
    }
  }
}
dict for {net cell} $weak_nets {
  lassign [[$block findInst $cell] getLocation] x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name weak_buffer \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO: [dict size $weak_nets] weak gates buffered"
reread_unchanged $extracted_pins buffered
repair_timing -setup -setup_margin $setup_margin -max_passes 100 -skip_buffer_removal -sequence sizeup
reread_unchanged $extracted_pins sized_last

# Hold is repaired to 0.06 ns, because the gated build's fast hold came out
# at +0.010 ns once routed after a repair to 0.03 ns
repair_timing -hold  -hold_margin  0.06 -allow_setup_violations
slack_figures repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
