# ===========================================================================
# check_handoff.tcl: hand-off views timed against sign-off figures
# ===========================================================================

set level       $::env(LEVEL)
set mode        $::env(MODE)
set role        $::env(ROLE)
set handoff_dir $::env(HANDOFF_DIR)
set report      $::env(REPORT)
set tolerance   $::env(TOLERANCE_NS)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set corner $cell_corner($role)
set title  "$level $mode $corner"
set sdc    [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$handoff_dir/sdc/${design}_${mode}_$role.sdc"}]

set failures 0
proc verdict {name pass detail} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr ::failures
  }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Sign-off reads the cell and SRAM Liberty from its own platform copy of the
# kit (revision 0.1.3 of the cells against 0.1.4 in the PDK), which moves
# fast-corner hold by up to 14 ps. The check therefore times with the files
# that the sign-off session of this mode and corner read, and with the
# kit's own files only when LIBRARIES is kit.
set session_script [file dirname $report]/timing/$mode/$corner/sta.tcl
if {$::env(LIBRARIES) eq "kit"} {
  set libraries [list [cell_lib $role]]
  foreach macro $sram_macros {
    lappend libraries [sram_lib $macro $role]
  }
} elseif {![file readable $session_script]} {
  puts "FAIL input $title: $session_script is missing"
  exit 1
} else {
  set handle [open $session_script]
  set script [read $handle]
  close $handle
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> listed]} {
    puts "FAIL input $title: no Liberty list in $session_script"
    exit 1
  }
  set libraries [lsearch -all -inline -not -glob $listed */trk_tile_*.lib]
  if {[llength [lsearch -all -glob $libraries */sg13g2_stdcell_$corner.lib]] != 1} {
    puts "FAIL input $title: no standard-cell Liberty of $corner in $session_script"
    exit 1
  }
}
foreach block $hard_blocks {
  lappend libraries $handoff_dir/lib/${block}_$role.lib
}
set netlist $handoff_dir/verilog/$design.v
set spef    $handoff_dir/spef/${design}_$role.spef
foreach file [concat $libraries [list $netlist $spef $sdc $report]] {
  if {![file readable $file]} {
    puts "FAIL input $title: $file is missing"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------------------
# The report holds one worst setup and hold figure for every mode and
# corner, and each of them must be one that the check also times
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp "\"top\":\\s*\"$design\"" $text]} {
  puts "FAIL report $title: $report is not a report on $design"
  exit 1
}

# The record check repeats each figure with its history, so only the
# report's own figures table is read
if {![regexp {\n "figures": \{(.*?)\n \}} $text -> text]} {
  puts "FAIL report $title: $report has no figures table"
  exit 1
}
set known {}
foreach check_mode {func shift} {
  foreach check_role {slow typ fast} {
    lappend known ${check_mode}_$cell_corner($check_role)
  }
}
foreach {figure key} [regexp -all -inline {"(?:setup|hold)_slack_(\w+?)_ns"} $text] {
  if {$key ni $known} {
    puts "FAIL report $title: the report times $key, which the hand-off check does not"
    exit 1
  }
}

set signed {}
foreach check {setup hold} {
  set pattern "\"${check}_slack_${mode}_${corner}_ns\":\\s*(\[^,\}\\s\]+)"
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 2} {
    puts "FAIL report $title: [expr {[llength $found] / 2}] figures ${check}_slack_${mode}_${corner}_ns in $report, expected one"
    exit 1
  }
  set value [lindex $found 1]
  if {![string is double -strict $value]} {
    puts "FAIL report $title: ${check}_slack_${mode}_${corner}_ns is '$value', not a number"
    exit 1
  }
  dict set signed $check $value
}

# ---------------------------------------------------------------------------
# Fresh timer on the hand-off views
# ---------------------------------------------------------------------------
sta::set_thread_count 4
set load_start [clock seconds]
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc
puts "INFO libraries $title: [join $libraries { }]"

# Sign-off's timer also checks recovery, removal and clock gating, which
# are settings of the timer rather than of the SDC
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts [format "INFO load %s: %d s" $title [expr {[clock seconds] - $load_start}]]

# ---------------------------------------------------------------------------
# Worst slack against sign-off
# ---------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set figure [dict get $signed $check]
  set difference [expr {$slack - $figure}]
  verdict "$check $title" [expr {abs($difference) <= $tolerance}] \
    [format "hand-off %.6f ns, sign-off %.6f ns, difference %.3f ps" $slack $figure [expr {$difference * 1e3}]]
}

exit [expr {$failures > 0}]
