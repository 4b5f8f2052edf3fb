set level $::env(FIT_LEVEL)
set database $::env(FIT_DB)
set label "partition fit $level"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

if {![file isfile $database]} {
  stop "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# An unused spare is known by its connections: every input on a net that a tie cell
# drives, and nothing on any output. A tie cell is a spare's when all that it drives are
# inputs of unused spares.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc unused_spare {inst} {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net eq "NULL" || ![tie_driven $net]} {
        return 0
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

proc spare_kind {inst} {
  if {[unused_spare $inst]} {
    return spares
  }
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    return ""
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {![$load isInputSignal] || ![unused_spare [$load getInst]]} {
        return ""
      }
      incr loads
    }
  }
  return [expr {$loads ? "ties" : ""}]
}

# utilization of the core by logic cells and macros, with fill, decap and taps aside
if {$level eq "partition"} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area <= 0} {
    stop "the core of $database has no area"
  }
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    if {![$inst isPlaced]} {
      stop "[$inst getName] is not placed"
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set target $::env(FIT_TARGET_PCT)
  set tolerance $::env(FIT_TOLERANCE_PCT)
  puts [format "  %s: %d cells and macros, %.1f of %.1f um2 of core" [$block getName] $cells $used $core_area]

  # unused spare cells and their tie cells count in the utilization, and are stated apart
  set spares 0
  set ties 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set kind [spare_kind $inst]
    if {$kind eq ""} continue
    incr $kind
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$spares || $ties} {
    puts [format "  spares: %d unused spare cells and %d tie cells, %.1f um2; utilization %.2f%% with them, %.2f%% without" \
      $spares $ties $spare_area $utilization [expr {100.0 * ($used - $spare_area) / $core_area}]]
  }
  if {abs($utilization - $target) > $tolerance} {
    stop [format "utilization %.1f%%, target %g%% within %g points" $utilization $target $tolerance]
  }
  puts [format "PASS %s: utilization %.1f%%, target %g%% within %g points" $label $utilization $target $tolerance]
  exit 0
}

# channels between neighbouring partitions in a row
set partition_cell $::env(FIT_PARTITION_CELL)
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  if {![$inst isPlaced]} {
    stop "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $boxes] < 2} {
  stop "[llength $boxes] instances of $partition_cell, at least two expected"
}
set boxes [lsort -integer -index 0 $boxes]
set limit $::env(FIT_CHANNEL_MAX_UM)
set widest 0.0
set problems {}
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lassign $left lx0 ly0 lx1 ly1 lname
  lassign $right rx0 ry0 rx1 ry1 rname
  if {$ry0 >= $ly1 || $ly0 >= $ry1} {
    lappend problems "$lname and $rname do not stand in one row"
    continue
  }
  set channel [microns [expr {$rx0 - $lx1}]]

  # cells in the channel, which the floorplan keeps free
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $rx0 && [$box xMax] > $lx1 && [$box yMin] < min($ly1, $ry1) && [$box yMax] > max($ly0, $ry0)} {
      incr inside
    }
  }
  puts [format "  channel %s to %s: %.3f um, %d cells inside" $lname $rname $channel $inside]
  set widest [expr {max($widest, $channel)}]
  if {$channel < 0} {
    lappend problems "$lname and $rname overlap"
  } elseif {$channel > $limit} {
    lappend problems [format "channel %s to %s is %.3f um" $lname $rname $channel]
  }
}
if {[llength $problems]} {
  stop "[join $problems {; }] (limit $limit um)"
}
puts [format "PASS %s: %d partitions, widest channel %.3f um, limit %g um" $label [llength $boxes] $widest $limit]
