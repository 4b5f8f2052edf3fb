# The kit's gates by the most load that each drives at the tree builder's slew aim for
# its leaves (37.5 ps, LPN-0154), in fF of bank pins and wire. A gate sized for the 60 ps
# limit at TT alone (6.5, 13, 19 and 25 fF) got a buffer behind it from the tree
# builder, which put 38 ps more on the clock of every register that it balanced.
set clock_gate_reach {
  ICGx1_ASAP7_75t_R 4.0
  ICGx2_ASAP7_75t_R 8.0
  ICGx3_ASAP7_75t_R 12.0
  ICGx4_ASAP7_75t_R 15.5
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

# the clock nets on which the tree builder puts trees: the clock pins' own and those of
# the RTL's gates. An inferred gate drives its bank directly, so its net is left out.
proc tree_clock_nets {clock_ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    if {[string match clockgate* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
