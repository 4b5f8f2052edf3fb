set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set grade $::env(FLAT_GRADE)
set label "flat timing $grade $corner $mode"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

proc figure {args} {
  with_output_to_variable text { {*}$args -digits 4 }
  set value [lindex [string trim $text] end]
  if {![string is double -strict $value]} {
    stop "cannot read '[string trim $text]' from $args"
  }
  return $value
}

set setup_worst [figure report_worst_slack -max]
set setup_tns [figure report_tns -max]
set hold_worst [figure report_worst_slack -min]
set hold_tns [figure report_tns -min]
set clk_period [get_property [get_clocks clk] period]
puts [format "  %s: %d copies of %s, clk %g ps, setup worst %.1f ps TNS %.1f ps, hold worst %.1f ps TNS %.1f ps" \
  $top [llength $copies] $block $clk_period $setup_worst $setup_tns $hold_worst $hold_tns]

if {$setup_worst < 0 || $hold_worst < 0} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min_max
  stop [format "clk %g ps, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $clk_period \
    [expr {min($setup_worst, 0)}] $setup_tns [expr {min($hold_worst, 0)}] $hold_tns]
}
puts [format "PASS %s: clk %g ps, setup worst %.1f ps, hold worst %.1f ps" $label $clk_period $setup_worst $hold_worst]
