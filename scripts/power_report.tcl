set run $::env(POWER_RUN)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set label "power $::env(POWER_GRADE) $run"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

# the testbench ran clk at the period that the constraints give, so that the activity
# per cycle and the clock's own power belong to one grade
set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - 1000.0 * $::env(POWER_PERIOD_NS)) > 0.5} {
  stop "the constraints give clk [format %g $clk_period] ps, the testbench ran it at $::env(POWER_PERIOD_NS) ns"
}

# activity of the run's window
set activity $::env(POWER_ACTIVITY)
if {![file isfile $activity]} {
  stop "$activity is missing"
}
read_saif -scope $::env(POWER_SCOPE) $activity

# pins whose activity was read, against all of them, since the rest would take a default guess
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set counts {}
foreach {line source number} [regexp -all -inline -line {^\s*(\S[^\d]*?)\s+(\d+)\s*$} $annotation] {
  dict set counts [string tolower [string trim $source]] $number
}
if {![dict size $counts]} {
  stop "cannot read the activity annotation"
}
set read 0
set total 0
dict for {source number} $counts {
  if {[string match *unannotated* $source]} {
    incr total $number
  } elseif {$source in {total pins}} {
    continue
  } else {
    incr read $number
    incr total $number
  }
}
set coverage [expr {$total ? 100.0 * $read / $total : 0.0}]
if {$coverage < $::env(POWER_MIN_COVERAGE_PCT)} {
  stop [format "activity read for %.1f%% of the pins, %s%% needed" $coverage $::env(POWER_MIN_COVERAGE_PCT)]
}

# power by group, with the macros left out of the standard-cell figure
with_output_to_variable text { report_power -digits 6 }
puts $text
set groups {}
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 6 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total}} {
    set value [lindex $words 4]
    if {![string is double -strict $value]} {
      stop "cannot read the line '$line'"
    }
    dict set groups [lindex $words 0] $value
  }
}
foreach group {Total Macro} {
  if {![dict exists $groups $group]} {
    stop "report_power gives no $group row"
  }
}
set pad [expr {[dict exists $groups Pad] ? [dict get $groups Pad] : 0.0}]
set cells [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro] - $pad)}]
puts [format "POWER %s %.6f mW standard cells, %.6f mW macros, activity on %.1f%% of pins" \
  $run $cells [expr {1e3 * [dict get $groups Macro]}] $coverage]
