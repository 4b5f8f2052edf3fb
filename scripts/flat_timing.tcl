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

# worst path of each check
foreach {delay check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "  %s: worst %s path from %s to %s" $top $check \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# A register whose clock pin carries no clock has no setup or hold check, so the
# slacks above leave it out. Shift mode holds scan_en at 1, which opens every clock
# gate, so only a clock pin tied to a constant (an unused spare flop) may have none.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set behind_gates [dict create]
set open_gates 0
foreach gate $gates {
  foreach output [get_pins -of_objects $gate -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      incr open_gates
    }
    foreach pin [get_fanout -from $output -endpoints_only] {
      dict set behind_gates [get_full_name $pin] 1
    }
  }
}

set register_clocks [all_registers -clock_pins]
if {![llength $register_clocks]} {
  stop "no register clock pins"
}
set clocked 0
set clocked_gated 0
set tied {}
set unclocked {}
foreach pin $register_clocks {
  set name [get_full_name $pin]
  if {[llength [get_property $pin clocks]]} {
    incr clocked
    if {[dict exists $behind_gates $name]} {
      incr clocked_gated
    }
    continue
  }
  set tie ""
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set instance [get_cells -quiet -of_objects $driver]
    if {$instance ne "" && [string match TIE* [get_property $instance ref_name]]} {
      set tie "tied by [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
  if {$tie eq ""} {
    lappend unclocked $name
  } else {
    lappend tied "$name $tie"
  }
}
puts [format "  %s: %s clocks on %d of %d register clock pins (%d behind a clock gate), %d of %d clock gates pass a clock, %d clock pins tied to a constant" \
  $top $mode $clocked [llength $register_clocks] $clocked_gated $open_gates [llength $gates] [llength $tied]]
foreach line $tied {
  puts "    no clock, $line"
}
if {[llength $unclocked]} {
  file mkdir $::env(FLAT_OUT)
  set list [open $::env(FLAT_OUT)/unclocked.txt w]
  puts $list [join $unclocked \n]
  close $list
  foreach name [lrange $unclocked 0 19] {
    puts "    no clock: $name"
  }
  stop [format "%d of %d register clock pins have no clock in %s mode, e.g. %s (all in %s)" [llength $unclocked] \
    [llength $register_clocks] $mode [lindex $unclocked 0] $::env(FLAT_OUT)/unclocked.txt]
}

# worst setup and hold slack of every timed endpoint, for comparing two layouts
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  set path_limit 10000000
  set lines {}
  foreach {delay check worst} [list max setup $setup_worst min hold $hold_worst] {
    set ends [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      stop "$check: $path_limit paths or more, some endpoints may be missing"
    }

    # an endpoint in several path groups keeps its worst
    set slacks [dict create]
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        stop "$check slack '$slack' at $pin"
      }
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
    if {![dict size $slacks]} {
      stop "no $check endpoints"
    }

    # the dump must hold the design's worst, or it missed endpoints
    set lowest [tcl::mathfunc::min {*}[dict values $slacks]]
    if {abs($lowest - $worst) > 0.01} {
      stop [format "%s endpoints read %.3f ps at worst, the design %.3f ps" $check $lowest $worst]
    }
    foreach pin [lsort [dict keys $slacks]] {
      lappend lines [format "%s\t%s\t%.3f" $check $pin [dict get $slacks $pin]]
    }
    puts [format "  %s: %d %s endpoints written to %s" $top [dict size $slacks] $check $::env(FLAT_ENDPOINTS)]
  }
  file mkdir [file dirname $::env(FLAT_ENDPOINTS)]
  set dump [open $::env(FLAT_ENDPOINTS) w]
  puts $dump "check\tendpoint\tslack_ps"
  puts $dump [join $lines \n]
  close $dump
}

if {$setup_worst < 0 || $hold_worst < 0} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min_max
  stop [format "clk %g ps, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $clk_period \
    [expr {min($setup_worst, 0)}] $setup_tns [expr {min($hold_worst, 0)}] $hold_tns]
}
puts [format "PASS %s: clk %g ps, setup worst %.1f ps, hold worst %.1f ps" $label $clk_period $setup_worst $hold_worst]
