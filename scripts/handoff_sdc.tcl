set top $::env(HANDOFF_TOP)
set sdc_file $::env(HANDOFF_SDC)
set label "handoff constraints $::env(HANDOFF_GRADE) $top [file tail $sdc_file]"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc_file] {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)

# The constraints source the sign-off helper, which sets each port budget against the
# register nearest the mean clock arrival of the routed tree. Writing them out from a
# timed session names that register, so the copy reads without the helper.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -digits 3 $::env(HANDOFF_OUT)
puts "PASS $label: clk [format %g [get_property [get_clocks clk] period]] ps, written to $::env(HANDOFF_OUT)"
