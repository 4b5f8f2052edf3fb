source [file join $::env(FLOW_DIR) lib common.tcl]

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0

proc verdict {name problems {detail ""}} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] { puts "  $problem" }
    puts "FAIL $name: [llength $problems] faults"
    incr ::faults
  } else {
    puts "PASS $name$detail"
  }
}

# utilization of the core by cells and macros, taps and fill aside
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set problems {}
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
  lappend problems [format "utilization %.3f outside %.2f to %.2f" $utilization $least $most]
}
verdict utilization $problems [format " (%.3f)" $utilization]

# macro orientation and keep-outs: a halo on each macro, and no cell inside it
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set keepouts {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    lappend problems "[$inst getName] in [$inst getOrient], allowed $macro_orientations"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  set wanted [dict get $macro_halos [[$inst getMaster] getName]]
  if {[llength $wanted] == 1} {
    set wanted [lrepeat 4 $wanted]
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] margin $wanted edge {left bottom right top} {
    if {[microns $side] + 1e-6 < $margin} {
      lappend problems "[$inst getName] has a $edge halo of [microns $side] um, below $margin"
    }
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[$inst getName] lies in the keep-out of $name"
    }
  }
}
verdict macros $problems " ([llength $macros] macros in $macro_orientations with their halos)"

# pins on their sides, on the pin layers, within the routing layers
set die [$block getDieArea]
set problems {}
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set on_side [dict create \
            top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
            left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
          if {![dict get $on_side $side]} {
            lappend problems "[$bterm getName] is not on the $side edge"
          }
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend problems "[$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
          }
        }
      }
    }
  }
}
verdict pins $problems " (sides as set, layers up to $top_layer)"

# routing layers against the specification's top layer
set problems {}
if {$top_layer ne $routing_top_layer} {
  lappend problems "signal layers $signal_layers end at $top_layer, not $routing_top_layer"
}
if {[lindex [split $clock_layers -] 1] ne $routing_top_layer && [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] > $top_level} {
  lappend problems "clock layers $clock_layers pass $top_layer"
}
foreach layer $grid_pin_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $supply_top_layer] getRoutingLevel]} {
    lappend problems "supply pins on $layer, above $supply_top_layer"
  }
}
verdict layers $problems " (signals $signal_layers, supply pins on $grid_pin_layers)"

# scan chains: each from its input port through scan flops of one clock to its output port,
# every scan flop on exactly one chain; buffers and inverters that repair put on a
# chain's nets are followed
proc next_on_chain {net scan_out} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $scan_out] >= 0} {
      return port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# An unused spare flop stands apart from the chains. It is found by its connections (every
# input on a tie net, no load on its output), so that a used spare must be on a chain.
proc on_tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {![on_tie_net $iterm]} { return 0 }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

set problems {}
set visited {}
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "$scan_in: chain ends on an open net"
      break
    }
    set next [next_on_chain $net $scan_out]
    if {$next eq "port"} {
      foreach pattern $scan_chain_end_avoid {
        if {$last ne "" && [string match $pattern [$last getName]]} {
          lappend problems "$scan_in: ends on the synchronizer stage [$last getName]"
        }
      }
      break
    }
    if {$next eq ""} {
      lappend problems "$scan_in: chain stops at [$net getName] after $length flops"
      break
    }
    if {[dict exists $visited [$next getName]]} {
      lappend problems "$scan_in: [$next getName] is on two chains"
      break
    }
    dict set visited [$next getName] $scan_in
    if {[clock_source $next] ne $clock} {
      lappend problems "$scan_in: [$next getName] is clocked by [clock_source $next], not $clock"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  puts "  chain $scan_in to $scan_out: $length flops"
}
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $visited [$inst getName]] && [unused_spare $inst]} {
    incr spare_count
    continue
  }
  incr flop_count
  if {![dict exists $visited [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
if {[llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]} {
  lappend problems "flops without scan remain"
}
set detail " ($flop_count scan flops on [llength $scan_chains] chains)"
if {$spare_count} {
  set detail " ($flop_count scan flops on [llength $scan_chains] chains, $spare_count unused spare flops apart)"
}
verdict scan $problems $detail

if {$faults} {
  error "$faults floorplan and scan checks failed"
}
