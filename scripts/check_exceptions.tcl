# ===========================================================================
# check_exceptions.tcl: hold exceptions of the crossings in shift mode
# ===========================================================================

# In shift every flop is on scan_clk, so the crossing exceptions fall inside
# one clock. They are safe there only if every pin whose hold they cut is
# the functional input of a scan flop that scan_en switches to its scan
# input, because scan_en is 1 throughout shift.

set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/top_crossings.sdc"}]
read_db $::env(DB)

set block    [ord::get_db_block]
set failures 0

proc verdict {name pass detail} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr ::failures
  }
}

# Pin lists and hold exceptions of the constraint file
set handle [open $sdc_file]
set text [read $handle]
close $handle

array set pin_lists {}
foreach {match name patterns} [regexp -all -inline {set\s+(\w+)\s+\[get_pins\s+\{?([^\]\}]*)\}?\]} $text] {
  set pin_lists($name) $patterns
}
array set port_lists {}
foreach {match name patterns} [regexp -all -inline {set\s+(\w+)\s+\[get_ports\s+\{?([^\]\}]*)\}?\]} $text] {
  set port_lists($name) $patterns
}

# An exception from unclocked ports alone lies outside every clock
set held {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_false_path\s+-hold\s} $line]} {
    continue
  }
  if {[regexp {\s-to\s+\$(\w+)} $line match name]} {
    lappend held $name
  } elseif {[regexp {\s-from\s+\$(\w+)\s*$} $line match name] && [info exists port_lists($name)]} {
    verdict $name 1 "from the ports $port_lists($name) only"
  } else {
    verdict "exception" 0 "neither a -to pin list nor ports alone in: [string trim $line]"
  }
}
verdict "exceptions found" [expr {[llength $held] > 0}] "[llength $held] hold exceptions in $sdc_file"

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  verdict "scan_en" 0 "no scan_en port"
  exit 1
}
set enable_net [$enable_port getNet]

# Index of every instance pin by its unescaped name
set pins {}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    lappend pins [list "$inst_name/[[$iterm getMTerm] getName]" $iterm]
  }
}

# Every pin under a hold exception
foreach name $held {
  if {![info exists pin_lists($name)]} {
    verdict $name 0 "no get_pins list for \$$name"
    continue
  }
  foreach pattern $pin_lists($name) {
    set matched 0
    set bad {}
    foreach entry $pins {
      lassign $entry pin_name iterm
      if {![string match $pattern $pin_name]} {
        continue
      }
      incr matched
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set enable [$inst findITerm SCE]
      if {[[$iterm getMTerm] getName] ne "D" || ![string match sg13g2_sdf* $master] ||
          $enable eq "NULL" || [$enable getNet] ne $enable_net} {
        lappend bad $pin_name
      }
    }
    if {$matched == 0} {
      verdict "$name $pattern" 0 "matches no pin"
    } elseif {[llength $bad] > 0} {
      verdict "$name $pattern" 0 "[llength $bad] of $matched pins are not the D input of a scan flop on scan_en, e.g. [lindex $bad 0]"
    } else {
      verdict "$name $pattern" 1 "$matched D inputs of scan flops on scan_en"
    }
  }
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
