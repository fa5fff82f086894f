# ===========================================================================
# synth.tcl: Yosys synthesis of one level
# ===========================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/lib/kit.tcl
source flow/$level/setup.tcl
file mkdir $build_dir

# Libraries
read_liberty -lib [cell_lib slow]
foreach macro [concat $sram_macros $block_macros] {
  read_liberty -lib [sram_lib $macro slow]
}

# Sources
set slang_args [list --top $design --keep-hierarchy --compat=vcs --ignore-assertions -D SYNTHESIS]
foreach block [concat $sram_macros $block_macros $hard_blocks] {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
if {[info exists keep_registers] && $keep_registers} {
  setattr -set keep 1 t:\$*dff*
}

# Root clock muxes stay one named cell each, for the clock script
proc selected {args} {
  return [split [string trim [tee -q -s result.string select {*}$args]] "\n"]
}
set clock_muxes [lsearch -all -inline -glob [selected -list-mod =*] {clk_mux*}]
foreach module $clock_muxes {
  setattr -mod -set keep_hierarchy 1 $module
}

# Generic synthesis, by module
# Carries map to Han-Carlson prefix trees, since ripple chains miss the
# core period at the slow corner. The generic ABC pass of synth is left
# out, because its area rewriting turned the prefix trees back into ripple
# chains. The hierarchy stays until the mapping is done: on the flat tile
# ABC chose its largest wire-load model and buffered every net for it.
synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print
opt -purge

# Register names follow the RTL
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set lib_args {}
foreach cell $synth_dont_use {
  lappend lib_args -dont_use $cell
}
dfflibmap -liberty [cell_lib slow] {*}$lib_args
opt
setundef -zero

# Logic, mapped for delay at the core period
# The default ABC script gives slow logic on this kit, so the mapping runs
# the delay-oriented map with sizing at the period instead
set period_ps [expr {round($core_period * 1000)}]
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -liberty [cell_lib slow] {*}$lib_args -constr $constraint_file -D $period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}" \
  A:keep_hierarchy %n

# Each clock mux maps to one kit mux with no buffering
if {$clock_muxes ne ""} {
  techmap -map flow/lib/clock_mux_map.v A:keep_hierarchy
}

# Clock mux cells named and folded in
foreach module $clock_muxes {
  set cells [selected -list $module/c:*]
  if {[llength $cells] != 1} {
    error "$module maps to [llength $cells] cells"
  }
  yosys cd $module
  yosys rename [lindex [split [lindex $cells 0] /] end] u_mux
  yosys cd ..
  setattr -mod -unset keep_hierarchy $module
}
flatten

# Hard blocks are instantiated without parameters, as their views have none
foreach block $hard_blocks {
  set text [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$block
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat -liberty [cell_lib slow] {*}[concat {*}[lmap macro $sram_macros {list -liberty [sram_lib $macro slow]}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
