source [file join derivative lib scan_swap.tcl]

# Synthesis ties the test input of the clock gates that it infers low. They take the
# scan enable, as the RTL's own gates do, so that every register behind them shifts.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $enable_net} continue
  $test_pin disconnect
  $test_pin connect $enable_net
  incr retied
}
puts "scan swap: $retied clock gates now take $scan_enable"
