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
if {[info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne ""} {
  # a stored table in place of the tool's, for the case of a bad report
  if {![file isfile $::env(POWER_REPORT)]} {
    stop "$::env(POWER_REPORT) is missing"
  }
  set source [open $::env(POWER_REPORT)]
  set text [read $source]
  close $source
} else {
  with_output_to_variable text { report_power -digits 6 }
}
puts $text
set columns {}
set groups {}
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  set name [lindex $words 0]
  if {$name eq "Group"} {
    set columns [lrange $words 1 end]
    continue
  }
  if {$name ni {Sequential Combinational Clock Macro Pad Total}} continue
  if {[llength $words] != 6 || ![regexp {^-?[0-9.]+%$} [lindex $words 5]]} {
    stop "cannot read the line '$line'"
  }
  foreach value [lrange $words 1 4] {
    if {![string is double -strict $value]} {
      stop "cannot read the line '$line'"
    }
  }
  if {[dict exists $groups $name]} {
    stop "report_power gives the $name row twice"
  }
  dict set groups $name [lrange $words 1 4]
}
if {$columns ne {Internal Switching Leakage Total}} {
  stop "report_power gives the columns '$columns', not Internal Switching Leakage Total"
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    stop "report_power gives no $group row"
  }
}

# column of a group in mW
proc power_mw {group column} {
  set index [lsearch -exact {Internal Switching Leakage Total} $column]
  return [expr {1e3 * [lindex [dict get $::groups $group] $index]}]
}

set pad [expr {[dict exists $groups Pad] ? [power_mw Pad Total] : 0.0}]
set cells [expr {[power_mw Total Total] - [power_mw Macro Total] - $pad}]
puts [format "POWER %s %.6f mW standard cells, %.6f mW macros, activity on %.1f%% of pins" \
  $run $cells [power_mw Macro Total] $coverage]

# split of the standard-cell figure: dynamic power of the clock network, the registers and
# the other logic, and the leakage of all three groups
set split {}
foreach {part group} {clock Clock registers Sequential logic Combinational} {
  dict set split $part [expr {[power_mw $group Internal] + [power_mw $group Switching]}]
}
dict set split leakage [expr {[power_mw Sequential Leakage] + [power_mw Combinational Leakage] + [power_mw Clock Leakage]}]

# the parts must add up to the figure, or a group went unread
set parts [tcl::mathop::+ {*}[dict values $split]]
set tolerance [expr {max(1e-3, 1e-5 * [power_mw Total Total])}]
if {abs($parts - $cells) > $tolerance} {
  stop [format "the split adds up to %.6f mW, the standard cells draw %.6f mW" $parts $cells]
}
puts [format "SPLIT %s clock %.6f registers %.6f logic %.6f leakage %.6f mW" $run \
  [dict get $split clock] [dict get $split registers] [dict get $split logic] [dict get $split leakage]]
