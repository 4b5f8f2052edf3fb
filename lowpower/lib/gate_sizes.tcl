# The kit's gates by the most load that each drives within the clock-pin slew limit
# (60 ps at TT): pin capacitance of the bank plus its wire, in fF.
set clock_gate_reach {
  ICGx1_ASAP7_75t_R 6.5
  ICGx2_ASAP7_75t_R 13.0
  ICGx3_ASAP7_75t_R 19.0
  ICGx4_ASAP7_75t_R 25.0
}
set clock_wire_cap_per_um 0.17

# load of a gate's output before the tree: sink pins and the half perimeter of their box
proc clock_gate_load {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0.0
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {[llength $lib_pin]} {
      set pins [expr {$pins + [get_property [lindex $lib_pin 0] capacitance]}]
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set wire 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set wire [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
  }
  return [expr {$pins + $wire * $::clock_wire_cap_per_um}]
}

# Gates that synthesis inferred get the smallest cell that reaches their bank's load,
# and the largest where none does, behind which the tree builder adds buffers.
proc size_inferred_clock_gates {} {
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clockgate* [$inst getName]]} continue
    set load [clock_gate_load $inst]
    set chosen ""
    foreach {cell reach} $::clock_gate_reach {
      set chosen $cell
      if {$load <= $reach} break
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      replace_cell [get_cells [$inst getName]] $chosen
    }
    dict incr sizes $chosen
  }
  puts "clock gates inferred by synthesis: [join [lmap {cell count} $sizes {format "%d %s" $count $cell}] {, }]"
}
