# ===========================================================================
# branches.tcl: root mux buffers and branch padding of the top
# ===========================================================================

# Each branch is padded until its registers' arrival from its mux is the core
# tree's within this much, or the next buffer would overshoot further
set pad_tolerance 0.05
set pad_cell      sg13g2_buf_4

# Puts one buffer right after a mux and returns its instance name.
# insert_buffer appends a number to the name that it is given, and
# remove_buffers with a name that matches nothing strips every buffer of
# the design, the trees too: the name is therefore read back from the mux
# output, whose only load is the new buffer, and checked.
proc buffer_after {mux cell name location} {
  set net [[$mux findITerm X] getNet]
  insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net
  set loads {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] != 1 || ![string match ${name}* [lindex $loads 0]]} {
    error "buffer $name: mux [$mux getName] drives $loads"
  }
  return [lindex $loads 0]
}

# Mean register arrival of a clock from its mux output, slow corner
proc tree_delay {clock mux} {
  set mean   [mean_clock_arrival $clock slow]
  set output [lindex [[get_pins [$mux getName]/X] vertices] 0]
  set start  [dict get [::clock_arrival::at_vertex $output rise 1] $clock slow]
  return [expr {$mean - [sta::time_sta_ui $start]}]
}

# Buffers go in after each mux other than the core one until its
# registers' arrival is the core tree's. The count goes on from the pads
# already in place, and the number of new ones is returned. On a routed
# database the parasitics stay as extracted (estimate 0), and the few new
# nets beside the mux count their pin loads only.
proc pad_branches {muxes {estimate 1}} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set core_mux   [dict get $muxes core_clk]
  set core_delay [tree_delay core_clk $core_mux]
  set added 0
  dict for {port mux} $muxes {
    if {$mux eq $core_mux} {
      continue
    }
    lassign [$mux getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set first 0
    foreach inst [$block getInsts] {
      if {[string match ${port}_pad_* [$inst getName]]} {
        incr first
      }
    }
    set count $first
    set step  0.0
    set short [expr {$core_delay - [tree_delay $port $mux]}]
    while {$short > $::pad_tolerance && $count < $first + 60} {
      # Once one buffer's delay is known, whole buffers go in at once
      set batch [expr {$step > 0.0 ? max(1, int($short / $step)) : 1}]
      for {set i 0} {$i < $batch} {incr i} {
        set last [buffer_after $mux $::pad_cell ${port}_pad_$count $location]
        incr count
      }
      if {$estimate} {
        estimate_parasitics -placement
      }
      set padded [expr {$core_delay - [tree_delay $port $mux]}]
      # A single last buffer that overshoots by more than was missing comes out
      if {$batch == 1 && abs($padded) > abs($short)} {
        incr count -1
        remove_buffers $last
        if {$estimate} {
          estimate_parasitics -placement
        }
        break
      }
      set step  [expr {($short - $padded) / $batch}]
      set short $padded
    }
    puts [format "Branch %s: %d pad buffers, %d new, %+.3f ns against the core tree" \
      $port $count [expr {$count - $first}] [expr {-$short}]]
    incr added [expr {$count - $first}]
  }
  return $added
}
