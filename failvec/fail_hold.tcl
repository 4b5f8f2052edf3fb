source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FAILVEC_HELD_DIR) held_route.tcl]

set stage $::env(FAILVEC_STAGE)
read_db $::env(FAILVEC_START_DB)
read_libraries
set ::clock_tree_built 1
read_constraints $sdc_file
set_layout_rules

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "failvec: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "failvec: [$inst getName]/$pin has no net"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "failvec: [$inst getName] has no output"
}

# a net back through the buffers and inverters of repair and hold fixing to its logic
# driver, and the number of inversions on the way
proc logic_source {net} {
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [master_of $driver]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list $driver [expr {$inversions % 2}]]
    }
    set net [pin_net $driver A]
  }
}

proc logic_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [master_of $driver]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# an unused spare, by its connections: every input on a net that a tie cell drives,
# and no load on any output
proc is_tie_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match TIELO* [master_of $driver]]}]
}

proc is_unused_spare {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![is_tie_net $net]} {
        return 0
      }
      incr inputs
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

# the fail vectors and the gate in front of each D input
set fail_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bist\.fail_(hist|top)\\?\[[0-9]+\\?\]\$_} [$inst getName]]} {
    lappend fail_flops $inst
  }
}
if {[llength $fail_flops] != 40} {
  error "failvec: [llength $fail_flops] fail vector registers, not 40"
}
set next_gates {}
foreach flop $fail_flops {
  set gate [net_driver [logic_net [pin_net $flop D]]]
  if {$gate eq "" || ![string match AO32* [master_of $gate]]} {
    error "failvec: [$flop getName]/D is not driven by an AO32 through buffers"
  }
  lappend next_gates $gate
}

# The load enable is CHECK or ~rst_logic_n, from one gate whose output reaches an A input
# of every next-state gate, through buffers and pairs of inverters. It is found among the
# loads of rst_logic_n's inverted output.
set reset_flop [find_inst {u_bist.rst_logic_n$_DFF_P_}]
set enable_gate ""
foreach net [concat [list [pin_net $reset_flop QN]] [lmap iterm [[pin_net $reset_flop QN] getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [master_of [$iterm getInst]]]} continue
    pin_net [$iterm getInst] Y
  }]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set candidate [$iterm getInst]
    set master [master_of $candidate]
    if {[string match BUF* $master] || [string match INV* $master] || $candidate eq $enable_gate} continue
    set reached 0
    foreach gate $next_gates {
      foreach pin {A1 A2 A3} {
        if {[logic_source [pin_net $gate $pin]] eq [list $candidate 0]} {
          incr reached
          break
        }
      }
    }
    if {$reached == 40 && $enable_gate ne ""} {
      error "failvec: both [$enable_gate getName] and [$candidate getName] enable all 40 fail registers"
    } elseif {$reached == 40} {
      set enable_gate $candidate
    } elseif {$reached} {
      error "failvec: [$candidate getName] reaches $reached of the 40 next-state gates"
    }
  }
}
if {$enable_gate eq ""} {
  error "failvec: no gate of rst_logic_n's inverted output enables all 40 fail registers"
}
set enable_net [pin_net $enable_gate [output_pin $enable_gate]]
set reset_pins {}
set other_pins {}
foreach pin [signal_inputs $enable_gate] {
  if {[logic_source [pin_net $enable_gate $pin]] eq [list $reset_flop 0]} {
    lappend reset_pins $pin
  } else {
    lappend other_pins $pin
  }
}
puts "failvec: load enable [$enable_gate getName] ([master_of $enable_gate]) drives [$enable_net getName], rst_logic_n low on $reset_pins, CHECK decode on $other_pins"

# the spares nearest to the enable gate: an AND2 takes CHECK and rst_logic_n, an
# inverter makes rst_logic_n from its inverted output, a tie cell holds the reset term low
lassign [$enable_gate getLocation] gate_x gate_y
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_etb_[0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> group kind]} continue
  dict lappend groups $group $inst
}
set chosen {}
dict for {group members} $groups {
  set and_gate ""
  set inverter ""
  set tie ""
  foreach inst $members {
    set master [master_of $inst]
    if {[string match TIELO* $master] && $tie eq ""} {
      set tie $inst
    } elseif {[string match AND2* $master] && $and_gate eq "" && [is_unused_spare $inst]} {
      set and_gate $inst
    } elseif {[string match INV* $master] && $inverter eq "" && [is_unused_spare $inst]} {
      set inverter $inst
    }
  }
  if {$and_gate eq "" || $inverter eq "" || $tie eq ""} continue
  lassign [$and_gate getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {![llength $chosen] || $distance < [lindex $chosen 0]} {
    set chosen [list $distance $group $and_gate $inverter $tie]
  }
}
if {![llength $chosen]} {
  error "failvec: no spare group holds an unused AND2 and inverter"
}
lassign $chosen distance group and_gate inverter tie
puts [format "failvec: spare group %s, %s and %s, %.2f um from the enable gate" \
  $group [$and_gate getName] [$inverter getName] [expr {$distance / double($dbu)}]]

# Nets that gain a pin keep their wires and get a branch. Nets that lose one are routed
# anew, since their old branch would be left open.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      lappend shapes "[[$shape getTechVia] getName] $via_x $via_y"
      foreach box [[$shape getTechVia] getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]"
      }
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return $shapes
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shapes $net]
}
set touched [dict create]
set rerouted [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
# the placer's spares are marked don't-touch against repair, which holds for the
# reconnection as well, so the mark is lifted for it and set again
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend marked $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set ::rerouted [$old getName] $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# rst_logic_n for the enable
set reset_net [new_net failvec_rst_logic]
connect $inverter A [pin_net $enable_gate [lindex $reset_pins 0]]
connect $inverter Y $reset_net

# The enable becomes CHECK and rst_logic_n. A two-input OR is replaced by the AND2 on
# its net. In an AO21 or AO32 the reset term is tied low, and the AND2 joins rst_logic_n
# to the A input that comes from a state register with no gate between.
set enable_master [master_of $enable_gate]
if {[string match OR2* $enable_master] && [llength $reset_pins] == 1 && [llength $other_pins] == 1} {
  set check_net [pin_net $enable_gate [lindex $other_pins 0]]
  set output [$enable_gate findITerm Y]
  touch [$output getNet]
  dict set rerouted [[$output getNet] getName] [$output getNet]
  $output disconnect
  connect $and_gate A $check_net
  connect $and_gate B $reset_net
  connect $and_gate Y $enable_net
  puts "failvec: [$enable_gate getName] replaced by [$and_gate getName]"
} elseif {([string match AO21* $enable_master] && $reset_pins eq {B} && [lsort $other_pins] eq {A1 A2}) ||
          ([string match AO32* $enable_master] && [lsort $reset_pins] eq {B1 B2} && [lsort $other_pins] eq {A1 A2 A3})} {
  set state_pin ""
  foreach pin $other_pins {
    set driver [lindex [logic_source [pin_net $enable_gate $pin]] 0]
    if {$driver ne "" && [string match {u_bist.state*} [$driver getName]]} {
      set state_pin $pin
    }
  }
  if {$state_pin eq ""} {
    error "failvec: no A input of [$enable_gate getName] comes from a state register"
  }
  set tie_net [pin_net $tie [output_pin $tie]]
  set tied_pin [lindex [lsort $reset_pins] 0]
  connect $enable_gate $tied_pin $tie_net
  set gated_net [new_net failvec_check_term]
  connect $and_gate A [pin_net $enable_gate $state_pin]
  connect $and_gate B $reset_net
  connect $and_gate Y $gated_net
  connect $enable_gate $state_pin $gated_net
  puts "failvec: $tied_pin tied low by [$tie getName], $state_pin gated with rst_logic_n"
} else {
  error "failvec: no rule for a load enable $enable_master with rst_logic_n low on $reset_pins"
}

foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "failvec: used [$and_gate getName], [$inverter getName]"
puts "failvec: [dict size $touched] nets touched, [dict size $rerouted] of them routed anew: [lsort [dict keys $touched]]"

route_with_wires_held [dict values $touched] $build_dir/$stage

# every released net that only gained a pin still has each of its old shapes: a via at
# the same place, and each wire segment covered by the new metal on its layer, since the
# router splits a segment where a branch joins it and drops a patch that a via now covers
proc is_covered {shape after} {
  if {[llength $shape] == 3} {
    return [expr {[lsearch -exact $after $shape] >= 0}]
  }
  lassign $shape layer x0 y0 x1 y1
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  set spans {}
  foreach other $after {
    if {[llength $other] != 5 || [lindex $other 0] ne $layer} continue
    lassign $other - u0 v0 u1 v1
    if {$horizontal && $v0 <= $y0 && $v1 >= $y1 && $u1 >= $x0 && $u0 <= $x1} {
      lappend spans [list $u0 $u1]
    } elseif {!$horizontal && $u0 <= $x0 && $u1 >= $x1 && $v1 >= $y0 && $v0 <= $y1} {
      lappend spans [list $v0 $v1]
    }
  }
  set reach [expr {$horizontal ? $x0 : $y0}]
  set end [expr {$horizontal ? $x1 : $y1}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start stop
    if {$start > $reach} break
    set reach [expr {max($reach, $stop)}]
  }
  return [expr {$reach >= $end}]
}
# a patch is metal of at most two wire widths each way that the router adds for the
# minimum area at a via; it may be dropped where the new branch's metal meets the via
set patch_size [expr {round(0.036 * $dbu)}]
proc is_patch {shape} {
  lassign $shape layer x0 y0 x1 y1
  return [expr {$x1 - $x0 <= $::patch_size && $y1 - $y0 <= $::patch_size}]
}
set branched 0
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $rerouted $name] || ![dict exists $wires_before $name]} continue
  set before [lsort -unique [dict get $wires_before $name]]
  if {![llength $before]} continue
  set after [wire_shapes [$block findNet $name]]
  set lost [lmap shape $before { if {[is_covered $shape $after]} continue; set shape }]
  set patches [lmap shape $lost { if {[llength $shape] == 5 && [is_patch $shape]} { set shape } else continue }]
  if {[llength $lost] > [llength $patches]} {
    error "failvec: $name lost [llength $lost] of its [llength $before] released wire shapes: $lost"
  }
  puts "failvec: $name keeps its [llength $before] wire shapes but [llength $patches] patches, now [llength $after]: $patches"
  incr branched
}
puts "failvec: $branched released nets kept their wires with a new branch"

set touched_file [open $build_dir/${stage}_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
check_placement -verbose

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $build_dir/$stage.spef
read_parasitics $build_dir/$stage.spef

report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
set fail_cells [get_cells [lmap flop $fail_flops { $flop getName }]]
report_checks -path_delay max -corner slow -to [get_pins -of_objects $fail_cells -filter "direction == input"]
report_checks -path_delay min -corner fast -to [get_pins -of_objects $fail_cells -filter "direction == input"]
report_checks -path_delay max -corner slow -through [get_pins [$and_gate getName]/Y]
report_checks -path_delay min -corner fast -through [get_pins [$and_gate getName]/Y]
