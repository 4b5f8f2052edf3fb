set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set label "power units $::env(POWER_RUN)"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

set activity $::env(POWER_ACTIVITY)
if {![file isfile $activity]} {
  stop "$activity is missing"
}
read_saif -scope $::env(POWER_SCOPE) $activity

# the groups as report_power forms them: clock network first, then registers
set scene [sta::cmd_scene]
set table [open $::env(POWER_UNITS_TSV) w]
set sums [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set power [sta::instance_power $instance $scene]
  if {[lindex $power 3] == 0.0} continue
  set cell [get_lib_cells -of_objects $instance]
  set outputs [get_pins -quiet -of_objects $instance -filter "direction==output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![llength [get_property $pin clocks]]} {
      set clock 0
      break
    }
  }
  if {[string match fake* [get_property $cell name]]} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {[get_property $cell is_sequential]} {
    set group registers
  } else {
    set group logic
  }
  if {![dict exists $sums $group]} {
    dict set sums $group 0.0
  }
  dict set sums $group [expr {[dict get $sums $group] + [lindex $power 3]}]
  puts $table [join [list [get_full_name $instance] [get_property $cell name] $group {*}$power] \t]
}
close $table

# the tool's own groups, which the instances must add up to
with_output_to_variable text { report_power -digits 6 }
puts $text
foreach {name group} {Sequential registers Combinational logic Clock clock Macro macro} {
  if {![regexp -line "^$name\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
    stop "report_power gives no $name row"
  }
  set summed [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
  if {abs($summed - $total) > max(1e-9, 1e-5 * $total)} {
    stop [format "%s: the instances add up to %.6e W, report_power gives %.6e W" $name $summed $total]
  }
  puts [format "GROUP %s %.6f mW" $group [expr {1e3 * $total}]]
}
