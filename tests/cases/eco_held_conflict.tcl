# the ECO's final layout with one new cell moved by 1 um and its wires left as they
# were, so that its pins meet other wires: the held-wire check must find violations
source [file join $::env(FLOW_DIR) lib common.tcl]
source eco/held_check.tcl

read_db $::env(ECO_CASE_DB)
set_layout_rules
set inst [[ord::get_db_block] findInst eco_events_word]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 1000}] $y
if {[catch {check_held_wires $::env(ECO_CASE_REPORT)} message]} {
  puts "FAIL eco held wires: $message"
  exit 1
}
puts "PASS eco held wires: no violation"
