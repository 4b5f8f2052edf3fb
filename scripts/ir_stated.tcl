set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set label "ir stated $level"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

foreach file [concat $::env(IR_LEFS) [list $::env(IR_DEF) $::env(IR_UNITS_LIB) $::env(IR_RC) $::env(IR_SETUP) $::env(IR_POWER)]] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}

# layout
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$::env(IR_DEF) holds no layout of $level"
}

# wire and via resistances as the flow sets them. The units come from a Liberty file
# without cells, because the grid analysis takes the timer's power for every linked
# cell whose own power is zero.
read_liberty $::env(IR_UNITS_LIB)
source $::env(IR_RC)
set settings [interp create]
$settings eval [list source $::env(IR_SETUP)]
if {[$settings eval {info exists upper_layer_resistance}]} {
  foreach {layer resistance} [$settings eval {set upper_layer_resistance}] {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
interp delete $settings

# M8 and M9 as the sign-off command takes them (0.01 a unit of length, about 0.4 ohm a
# square), which is above the flow's extraction values, so the drop is not understated
foreach layer {M8 M9} {
  if {[$tech findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance 0.01
  }
}

# layers whose resistance is scaled, to find where a drop lies
if {[info exists ::env(IR_SCALE)] && $::env(IR_SCALE) ne ""} {
  set values {M8 0.01 M9 0.01}
  set listing [open $::env(IR_RC)]
  foreach line [split [read $listing] \n] {
    if {[regexp {set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $listing
  foreach {name factor} [string map {= " "} $::env(IR_SCALE)] {
    if {![dict exists $values $name] || ![string is double -strict $factor]} {
      stop "cannot scale $name by $factor"
    }
    set option [expr {[string match V* $name] ? "-via" : "-layer"}]
    set_layer_rc $option $name -resistance [expr {[dict get $values $name] * $factor}]
    puts "SCALE $name $factor"
  }
}

# instance power, which must cover the layout's instances exactly
set powers [dict create]
set listing [open $::env(IR_POWER)]
while {[gets $listing line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    stop "cannot read '$line' in $::env(IR_POWER)"
  }
  lassign $fields kind name cell watts
  dict set powers $name [list $kind $cell $watts]
}
close $listing

set total 0.0
set unlisted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    lappend unlisted $name
    continue
  }
  lassign [dict get $powers $name] kind cell watts
  dict unset powers $name
  set master [$inst getMaster]
  if {[$master getName] ne $cell} {
    stop "$name is a [$master getName] in the layout and a $cell in the power report"
  }
  if {[$master isBlock] && $kind eq "cell"} {
    stop "$name is a $cell macro, which has no stated draw"
  }
  if {![$master isBlock] && $kind ne "cell"} {
    stop "$name is taken as a $kind, and its LEF class says it is a cell"
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
if {[llength $unlisted]} {
  stop "[llength $unlisted] instances of the layout have no power, such as [lindex $unlisted 0]"
}
if {[dict size $powers]} {
  stop "[dict size $powers] instances of the power report are not in the layout, such as [lindex [dict keys $powers] 0]"
}
puts [format "POWER %.9g" $total]

set supply $::env(IR_SUPPLY_V)
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# every layer of the supply wires needs a resistance
proc wire_boxes {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      lappend boxes $box
    }
  }
  return $boxes
}

foreach rail $::env(IR_NETS) {
  set net [$block findNet $rail]
  if {$net eq "NULL" || ![$net isSpecial]} {
    stop "$rail is not a supply net of the layout"
  }
  set boxes [wire_boxes $net]
  if {![llength $boxes]} {
    stop "$rail has no wires"
  }
  set top_level 0
  foreach box $boxes {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers {}
      foreach shape [$via getBoxes] {
        lappend layers [$shape getTechLayer]
      }
    } else {
      set layers [list [$box getTechLayer]]
    }
    foreach layer $layers {
      if {[$layer getType] ni {ROUTING CUT}} continue
      if {[$layer getResistance] <= 0} {
        stop "[$layer getName] has no resistance, which $rail uses"
      }
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }

  # feed points: given sources on the top layer, or else the block pins
  set sources_file $::env(IR_SOURCES_$rail)
  if {$sources_file ne ""} {
    set vsrc [file join $out $rail.vsrc]
    set points [open $vsrc w]
    set count 0
    set listing [open $sources_file]
    while {[gets $listing line] >= 0} {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
        stop "cannot read source '$line' in $sources_file"
      }
      lassign $line layer_name x y
      set layer [$tech findLayer $layer_name]
      set dbu [$block getDbUnitsPerMicron]
      if {$layer eq "NULL" || [$layer getRoutingLevel] != $top_level} {
        stop "the source of $rail at ($x, $y) is on $layer_name, not on the net's top layer"
      }
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set size 0
      foreach box $boxes {
        if {[$box getTechLayer] ne $layer} continue
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set size [expr {max($size, min([$box getDX], [$box getDY]))}]
        }
      }
      if {$size == 0} {
        stop "the source of $rail at ($x, $y) is on no $layer_name wire of the net"
      }
      set volts [expr {[$net getSigType] eq "GROUND" ? 0 : $supply}]
      puts $points [format "%.4f,%.4f,%.4f,%g" $x $y [expr {double($size) / $dbu}] $volts]
      incr count
    }
    close $listing
    close $points
    if {!$count} {
      stop "$sources_file gives no source for $rail"
    }
    puts "RAIL $rail $count sources"
    analyze_power_grid -net $rail -vsrc $vsrc -voltage_file [file join $out $rail.voltage.csv]
  } else {
    # the pins on one layer, the highest of the net
    set layers {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[dict size $layers] != 1} {
      stop "$rail has pins on [dict size $layers] layers ([dict keys $layers]), and is fed only on one"
    }
    set pin_layer [dict keys $layers]
    if {[[$tech findLayer $pin_layer] getRoutingLevel] != $top_level} {
      stop "the pins of $rail are on $pin_layer, below the net's top layer"
    }
    puts "RAIL $rail [dict get $layers $pin_layer] pins on $pin_layer"
    analyze_power_grid -net $rail -source_type FULL -voltage_file [file join $out $rail.voltage.csv]
  }
  puts "DONE $rail"
}
puts "FINISHED"
