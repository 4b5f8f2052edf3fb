set view $::env(VIEW_KIND)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set out $::env(VIEW_OUT)
set grade $::env(FLAT_GRADE)
set label "view timing $view $grade $corner $mode"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

file mkdir $out

# the flat run takes the register that the run on the partition's view chose as the
# reference of the port budgets (see scripts/flat_design.tcl)
if {$view eq "flat"} {
  set ::env(FLAT_REFERENCE) $::env(VIEW_REFERENCE)
  set ::env(FLAT_OUT) $out
}

source [file join [file dirname [info script]] flat_design.tcl]

if {$view eq "model"} {
  set reference [open $out/reference.tsv w]
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set options [at_mean_arrival $name]
    set at [lsearch -exact $options -reference_pin]
    set pin [expr {$at < 0 ? "-" : [get_full_name [lindex $options $at+1]]}]
    puts $reference "$name $pin"
  }
  close $reference
}

proc slack {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

proc path_line {ends} {
  if {![llength $ends]} {
    return "none - -"
  }
  set end [lindex $ends 0]
  return [list [slack [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# worst of the whole design
set summary [open $out/summary.tsv w]
foreach {delay name} {max setup min hold} {
  puts $summary "$name [path_line [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]]"
}

# every port of every copy but its clock, and the worst path through each copy's inputs and outputs
set ports [open $out/ports.tsv w]
foreach copy [lsort $copies] {
  set worst [dict create input {max {} min {}} output {max {} min {}}]
  foreach pin [get_pins $copy/*] {
    set direction [get_property $pin direction]
    if {[get_full_name $pin] eq "$copy/clk"} continue
    if {$direction ni {input output}} {
      stop "[get_full_name $pin] is $direction"
    }
    set setup [slack [get_property $pin slack_max]]
    set hold [slack [get_property $pin slack_min]]
    puts $ports "[get_full_name $pin] $direction $setup $hold"
    foreach {delay value} [list max $setup min $hold] {
      set best [dict get $worst $direction $delay]
      if {$value ne "none" && ($best eq "" || $value < [lindex $best 0])} {
        dict set worst $direction $delay [list $value $pin]
      }
    }
  }
  dict for {direction delays} $worst {
    dict for {delay best} $delays {
      if {$best eq ""} {
        puts $summary "$copy.$direction.$delay none - - -"
        continue
      }
      set pin [lindex $best 1]
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
      puts $summary "$copy.$direction.$delay [get_full_name $pin] [path_line $ends]"
    }
  }
}
close $ports
close $summary
puts "PASS $label: [llength $copies] copies of $block written to $out"
