# ===========================================================================
# unit_sizes.tcl: synthesized flops and cells by unit
# ===========================================================================

yosys -import

set level $::env(LEVEL)
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/units/$level
}

# Flow synthesis up to the flatten
# The flow script runs in two parts, so that the units are counted on the
# very netlist that it flattens. Every module of that netlist has exactly one
# instance, named after its path.
set handle [open flow/synth.tcl]
set flow [read $handle]
close $handle
set split [string first "\nflatten\n" $flow]
if {$split < 0} {
  error "flow/synth.tcl has no flatten step"
}
eval [string range $flow 0 $split]

# Cell classes
proc cell_class {type} {
  switch -glob -- $type {
    sg13g2_buf_*  { return buffers }
    sg13g2_tie*   { return ties }
    sg13g2_df*    -
    sg13g2_sdf*   -
    sg13g2_dl*    { return flops }
    sg13g2_*      { return logic }
    RM_IHPSG13_*  { return srams }
    default       { return blocks }
  }
}

set classes {flops logic buffers ties srams blocks}

# Local cell counts from a stat report
proc local_counts {report} {
  set counts {}
  set module ""
  foreach line [split $report "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
      set module [expr {$name eq "design hierarchy" ? "" : $name}]
      continue
    }
    if {$module eq "" || ![regexp {^\s*(\d+)\s+(\S+)\s*$} $line -> number type]} {
      continue
    }
    if {$type in {wires ports cells submodules}} {
      continue
    }
    dict set counts $module $type $number
  }
  return $counts
}

# Local counts before the flatten
set modules [local_counts [tee -q -s result.string stat]]
set paths {}
dict for {module types} $modules {
  dict set paths [lindex [split $module \$] end] $module
}

# Unit of each module
# Library wrappers and the loop constant multipliers count in the unit that
# holds them, unless the level itself holds them.
set merged {bit_sync rst_sync clk_mux sram_1p_256x64 sram_1p_512x64 sram_2p_512x32 loop_constant_multiplier}
set band_names {E1 E5a E5b}

proc unit_of {module} {
  global design merged band_names paths
  if {$module eq $design} {
    return "$design own logic"
  }
  lassign [split $module \$] base path
  if {$path eq ""} {
    return $base
  }
  set parent [join [lrange [split $path .] 0 end-1] .]
  while {![dict exists $paths $parent]} {
    set parent [join [lrange [split $parent .] 0 end-1] .]
  }
  if {$base in $merged && $parent ne $design} {
    return [unit_of [dict get $paths $parent]]
  }
  if {$base eq "chan_band" && [regexp {g_band\[(\d)\]} $path -> band]} {
    return "chan_band [lindex $band_names $band]"
  }
  return $base
}

# Sums by unit
set units {}
dict for {module types} $modules {
  set unit [unit_of $module]
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create instances 0 flops 0 logic 0 buffers 0 ties 0 srams 0 blocks 0]
  }
  set base [lindex [split $module \$] 0]
  if {$unit eq $base || [string match "chan_band *" $unit]} {
    dict set units $unit instances [expr {[dict get $units $unit instances] + 1}]
  }
  dict for {type number} $types {
    if {[dict exists $modules $type]} {
      continue
    }
    set class [cell_class $type]
    dict set units $unit $class [expr {[dict get $units $unit $class] + $number}]
  }
}

# Rest of the flow, flat
eval [string range $flow $split end]
set flat [dict create flops 0 logic 0 buffers 0 ties 0 srams 0 blocks 0]
dict for {type number} [dict get [local_counts [tee -q -s result.string stat]] $design] {
  dict incr flat [cell_class $type] $number
}

# Table
proc table_text {title header rows} {
  set widths [lrepeat [llength $header] 0]
  foreach row [concat [list $header] $rows] {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  lappend lines "   [string trimright [format $format {*}$header]]" "   $rule"
  foreach row $rows {
    lappend lines "   [string trimright [format $format {*}$row]]"
  }
  lappend lines "   $rule"
  return [join $lines "\n"]
}

proc number {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# Logic cells count as the sign-off size check counts them, as every cell
# but buffers, ties and macros, flops included.
proc row {label instances sums} {
  set logic [expr {[dict get $sums flops] + [dict get $sums logic]}]
  set all   [expr {$logic + [dict get $sums buffers] + [dict get $sums ties]}]
  list $label $instances [number [dict get $sums flops]] [number $logic] [number $all] \
    [dict get $sums srams]
}

set order [lsort -decreasing -integer -index 1 [lmap {unit sums} $units {
  if {$unit eq "$design own logic"} continue
  list $unit [expr {[dict get $sums flops] + [dict get $sums logic]}]
}]]
lappend order [list "$design own logic" 0]

set rows {}
set sum [dict create flops 0 logic 0 buffers 0 ties 0 srams 0 blocks 0]
foreach entry $order {
  set unit [lindex $entry 0]
  set sums [dict get $units $unit]
  set instances [expr {$unit eq "$design own logic" ? "" : [dict get $sums instances]}]
  set words [split $unit]
  lappend rows [row [join [concat "``[lindex $words 0]``" [lrange $words 1 end]]] $instances $sums]
  foreach class $classes {
    dict incr sum $class [dict get $sums $class]
  }
}
lappend rows [row "Sum of units" "" $sum]

# Remainder of the flatten
# The flatten adds the tie cells, and nothing else is expected to change.
set change [dict map {class number} $flat {expr {$number - [dict get $sum $class]}}]
set label "Changed by the flatten"
if {[dict get $change flops] == 0 && [dict get $change logic] == 0 && [dict get $change buffers] == 0} {
  set label "Ties added by the flatten"
}
lappend rows [row $label "" $change]
lappend rows [row "Level ``$design``" "" $flat]

set text [join [list \
  ".. Generated by scripts/unit_sizes.tcl (LEVEL=$level) from the synthesis of flow/synth.tcl." \
  ".. Hard blocks, not counted: [dict get $flat blocks]." \
  "" \
  [table_text "Cells by unit in ``$design``" \
    {Unit Instances Flops "Logic cells" "With buffers" SRAMs} $rows] \
  ""] "\n"]

set handle [open $::env(BUILD_DIR)/unit_sizes.rst w]
puts -nonewline $handle $text
close $handle
puts $text
