set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# standard cells first: the first library sets the time unit (ps)
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# the one gate that synthesis may infer, none where the level takes no gates; layout sizes
# it by its bank's load
set gating [expr {$::env(SYNTH_CLOCK_GATE) ne ""}]
if {$gating} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
}

# registers pair by name with the RTL, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# port registers, and banks whose enable is low in too few cycles of full load, keep
# their multiplexers
set except {}
foreach path $::env(SYNTH_GATING_EXCEPT) {
  set source [open $path]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend except [lindex $line 0]
  }
  close $source
}
if {$gating} {
  set options [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_GATING_MIN_BITS) -max_bits $::env(SYNTH_GATING_MAX_BITS)]
  if {[llength $except]} {
    lappend options -except $except
  }
  set_clock_gating {*}$options
}

file mkdir $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/1_synth.v
if {$gating} {
  write_hints $out/hints
}
report_cell_usage > $out/1_synth.cells.rpt
report_design_area > $out/1_synth.area.rpt
report_checks -path_count 10 > $out/1_synth.timing.rpt
report_wns > $out/1_synth.wns.rpt
report_tns >> $out/1_synth.wns.rpt
