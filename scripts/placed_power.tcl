set label "placed power $::env(POWER_LEVEL)"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

foreach path [concat $::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_ACTIVITY)] {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source [file join $::env(POWER_PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each copy of a level has activity of its own
foreach scope $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_ACTIVITY)
  with_output_to_variable text { report_power -digits 6 }
  set groups {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in {Sequential Combinational Clock Macro Total}} {
      dict set groups [lindex $words 0] [expr {1e3 * [lindex $words 4]}]
    }
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      stop "report_power gives no $group row for $scope"
    }
  }
  puts [format "PLACED %s clock %.6f registers %.6f logic %.6f cells %.6f mW" $scope \
    [dict get $groups Clock] [dict get $groups Sequential] [dict get $groups Combinational] \
    [expr {[dict get $groups Total] - [dict get $groups Macro]}]]
}
