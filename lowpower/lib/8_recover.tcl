source [file join $::env(FLOW_DIR) lib common.tcl]

# one batch of power recovery on the routed database: cells with slack to spare move
# to a slower threshold or a smaller size in place, and their nets are routed and
# extracted again
set start_stage $::env(FLOW_RECOVER_FROM)
set batch $::env(FLOW_RECOVER_BATCH)
set batch_cells $::env(FLOW_RECOVER_CELLS)
set setup_keep $::env(FLOW_RECOVER_SETUP_MARGIN)
set hold_keep $::env(FLOW_RECOVER_HOLD_MARGIN)
set copies $::env(FLOW_RECOVER_COPIES)
set resize $::env(FLOW_RECOVER_RESIZE)
set resize_clearance $::env(FLOW_RECOVER_CLEARANCE)
set keep_port_paths $::env(FLOW_RECOVER_KEEP_PORT_PATHS)

# cells of earlier batches that were undone stay as they are
set excluded [dict create]
set listing [open $::env(FLOW_RECOVER_EXCLUDE)]
foreach name [split [read $listing] \n] {
  if {$name ne ""} { dict set excluded $name 1 }
}
close $listing

# power is priced at the typical corner, from the full-load activity of one copy of the level
set timing_corners {slow fast typical}
read_db $build_dir/$start_stage.odb
read_libraries
set ::clock_tree_built 1
read_constraints $sdc_file
set_layout_rules
read_parasitics $build_dir/$start_stage.spef
read_saif -scope $::env(FLOW_RECOVER_SCOPE) $::env(FLOW_RECOVER_ACTIVITY)
set typical [sta::find_scene typical]
set block [ord::get_db_block]

proc level_slack {} {
  set figures {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      dict set figures $corner.$delay [worst_slack -$delay -corner $corner]
      dict set figures $corner.$delay.total [total_negative_slack -$delay -corner $corner]
    }
  }
  return $figures
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

set slack_before [level_slack]
set electrical_before [electrical_violations]

# threshold order and drive strength from the kit's names, such as NAND2xp5_ASAP7_75t_SL
set threshold_rank {SL 0 L 1 R 2}
proc cell_variant {name} {
  if {![regexp {^(.+?)x([0-9]+(?:p[0-9]+)?|p[0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base size fast vt]} {
    return {}
  }
  set drive [expr {double([string map {p .} [expr {[string index $size 0] eq "p" ? "0$size" : $size}]])}]
  return [list $base $drive $fast $vt]
}

proc pin_names {master} {
  lsort [lmap term [$master getMTerms] { $term getName }]
}

proc dont_use {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# every kit cell that timing knows, by function
set db [ord::get_db]
set families [dict create]
foreach name [lsort -unique [lmap cell [get_lib_cells */*_ASAP7_75t_*] { get_name $cell }]] {
  set variant [cell_variant $name]
  if {$variant eq "" || [dont_use $name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} continue
  dict lappend families [lindex $variant 0] $name
}

# the slower or smaller cells that may take an instance's place without widening it
proc cell_options {name} {
  lassign [cell_variant $name] base drive fast vt
  if {$base eq "" || ![dict exists $::families $base]} { return {} }
  set master [$::db findMaster $name]
  set options {}
  foreach other [dict get $::families $base] {
    if {$other eq $name} continue
    lassign [cell_variant $other] - other_drive other_fast other_vt
    if {$other_drive > $drive || ($other_drive == $drive && $other_fast ne $fast)} continue
    if {[dict get $::threshold_rank $other_vt] < [dict get $::threshold_rank $vt]} continue
    set other_master [$::db findMaster $other]
    if {[$other_master getWidth] > [$master getWidth]} continue
    if {[pin_names $other_master] ne [pin_names $master]} continue
    lappend options $other
  }
  return $options
}

# the same cell in any threshold
proc cell_variant_pattern {name} {
  return "^[regsub {_ASAP7_75t_(SL|L|R)$} $name {}]_ASAP7_75t_(SL|L|R)\$"
}

proc change_kind {from to} {
  lassign [cell_variant $from] - drive - vt
  lassign [cell_variant $to] - other_drive - other_vt
  set kind {}
  if {$other_vt ne $vt} { lappend kind threshold }
  if {$other_drive != $drive} { lappend kind size }
  return [join $kind +]
}

# slack through a cell at its outputs, the worst over the corners
proc cell_slack {inst delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A slower cell also slows the slew at the gates it drives, and timing carries the worst
# slew of a pin onto every path through it, so those gates keep the setup margin too.
proc fanout_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set gate [get_cells -of_objects $load]
      set cell [get_lib_cells -of_objects $gate]
      if {[get_property $cell is_sequential] || ![string match *_ASAP7_75t_* [get_name $cell]]} continue
      set slack [cell_slack $gate max]
      if {$slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# A smaller load speeds the cells that drive the cell's inputs, and with them their other
# paths, so their hold slack keeps the margin, or loses nothing where it had less.
proc driver_hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set slack [get_property $driver slack_min]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# the cell's own power and that of the cells driving its inputs, whose load it is
proc local_power {inst} {
  set total [lindex [sta::instance_power $inst $::typical] 3]
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set total [expr {$total + [lindex [sta::instance_power [get_cells -of_objects $driver] $::typical] 3]}]
    }
  }
  return $total
}

# A partition's port paths are timed against budgets, not against the paths beyond its
# pins. Changes there cost the top's paths through them up to 27 ps in flat timing, so
# those cells are left alone.
set port_path_cells [dict create]
if {$keep_port_paths} {
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -flat] [get_fanin -to [all_outputs] -flat]] {
    if {[$pin is_top_level_port]} continue
    dict set port_path_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  puts "recover: [dict size $port_path_cells] cells on paths from or to the ports left alone"
}

# candidates: cells off the clock tree, apart from spares and the cells at the ports, with
# slack to spare
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match spare_* $name] || [dict exists $excluded $name] ||
      [dict exists $port_path_cells $name]} continue
  set options [cell_options $master_name]
  if {!$resize} {
    set options [lsearch -all -inline -regexp $options [cell_variant_pattern $master_name]]
  }
  if {![llength $options]} continue
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] || ([$iterm isOutputSignal] && [$net getSigType] eq "CLOCK")} {
      set skip 1
      break
    }
  }
  if {$skip} continue
  set sta_inst [get_cells $name]
  if {[cell_slack $sta_inst max] < $setup_keep || [cell_slack $sta_inst min] < $hold_keep} continue
  # A cell that no path is timed through is left alone. The scan enable's buffer tree is
  # held constant in every mode of the constraints, so it has no slack and no slew here,
  # yet sign-off checks its slew: on release 2.1's top one of its inverters, taken to RVT,
  # drove ten pins at 346 ps against the 320 ps limit at SS.
  if {[cell_slack $sta_inst max] >= 1e29} continue
  lappend candidates [list $name $master_name $options]
}

# Each change of cell is priced once, on a few instances, as a share of the cell's own
# power. Candidates are ranked by that price times their own power.
set price_samples 3
set prices [dict create]
proc change_price {sta_inst from to} {
  set key $from/$to
  if {[dict exists $::prices $key] && [llength [dict get $::prices $key]] >= $::price_samples} {
    set shares [dict get $::prices $key]
    return [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]
  }
  set before [lindex [sta::instance_power $sta_inst $::typical] 3]
  if {$before > 0.0} {
    replace_cell $sta_inst $to
    set after [lindex [sta::instance_power $sta_inst $::typical] 3]
    replace_cell $sta_inst $from
    dict lappend ::prices $key [expr {1.0 - $after / $before}]
  }
  if {![dict exists $::prices $key]} { return 0.0 }
  set shares [dict get $::prices $key]
  return [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]
}

set ranked {}
foreach candidate $candidates {
  lassign $candidate name from options
  set sta_inst [get_cells $name]
  set own [lindex [sta::instance_power $sta_inst $typical] 3]
  set priced {}
  foreach to $options {
    lappend priced [list $to [expr {$own * [change_price $sta_inst $from $to]}]]
  }
  set priced [lsort -real -decreasing -index 1 $priced]
  if {[lindex $priced 0 1] <= 0.0} continue
  lappend ranked [list $name $from [lmap option $priced { lindex $option 0 }] [lindex $priced 0 1]]
}
set ranked [lsort -real -decreasing -index 3 $ranked]
puts [format "recover: %d candidates with %.0f ps setup and %.0f ps hold to spare, %d with a saving" \
  [llength $candidates] $setup_keep $hold_keep [llength $ranked]]

# the nets of a resized cell are routed again, so the cells driving its inputs must have
# slack to spare too
proc inputs_spare {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      foreach {delay keep} [list max $::setup_keep min $::hold_keep] {
        set slack [get_property $driver slack_$delay]
        if {[string is double -strict $slack] && $slack < $keep} { return 0 }
      }
    }
  }
  return 1
}

# The router moves the wires around the nets that it routes again, clock wires too, which
# cost the top's failing paths up to 4 ps. A cell is resized only where no cell within the
# clearance (um) lies on a path with under 10 ps of setup slack or on a port path left
# alone, nor on the clock net of a register on such a path.
set critical_slack 10.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {max(1, round($resize_clearance * $dbu))}]
set critical_bins [dict create]
proc mark_critical {inst} {
  set box [$inst getBBox]
  dict lappend ::critical_bins "[expr {[$box xCenter] / $::bin}],[expr {[$box yCenter] / $::bin}]" \
    [list [$box xCenter] [$box yCenter]]
}
set critical_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  if {$worst >= $critical_slack && ![dict exists $port_path_cells [$inst getName]]} continue
  incr critical_cells
  mark_critical $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    foreach member [$net getITerms] {
      mark_critical [$member getInst]
    }
  }
}
proc near_critical {name} {
  set box [[$::block findInst $name] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set reach [expr {$::resize_clearance * $::dbu}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $::bin + $dx}],[expr {$y / $::bin + $dy}]"
      if {![dict exists $::critical_bins $key]} continue
      foreach point [dict get $::critical_bins $key] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} { return 1 }
      }
    }
  }
  return 0
}
puts [format "recover: %d cells on paths under %.0f ps setup slack or on port paths" $critical_cells $critical_slack]

# The batch, best price first. A change stands only while the slack through the cell
# keeps both margins, after the changes before it; otherwise the next option is tried.
set changes {}
set saved 0.0
foreach candidate $ranked {
  if {[llength $changes] >= $batch_cells} break
  lassign $candidate name from options
  set sta_inst [get_cells $name]
  set setup_before [cell_slack $sta_inst max]
  if {$setup_before < $setup_keep || [cell_slack $sta_inst min] < $hold_keep} continue
  set resizable [expr {[inputs_spare $sta_inst] && ![near_critical $name]}]
  set driver_hold [expr {min($hold_keep, [driver_hold_slack $sta_inst])}]
  set power_before [local_power $sta_inst]
  foreach to $options {
    set kind [change_kind $from $to]
    if {!$resizable && $kind ne "threshold"} continue
    replace_cell $sta_inst $to
    set setup_after [cell_slack $sta_inst max]
    set hold_after [cell_slack $sta_inst min]
    if {$setup_after >= $setup_keep && $hold_after >= $hold_keep && [fanout_slack $sta_inst] >= $setup_keep &&
        [driver_hold_slack $sta_inst] >= $driver_hold} {
      set saving [expr {$copies * ($power_before - [local_power $sta_inst])}]
      lappend changes [list $name $from $to $kind $setup_before $setup_after $hold_after $saving]
      break
    }
    replace_cell $sta_inst $from
  }
}

# the batch's changes, one a line, written before the route too, so that a failed batch
# still names its cells
proc write_changes {} {
  set record [open $::build_dir/8_recover.changes.tsv w]
  puts $record [join {instance from to kind setup_before_ps setup_after_ps hold_after_ps saving_uw} \t]
  foreach change $::changes {
    lassign $change name from to kind setup_before setup_after hold_after saving
    puts $record [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.4f" $name $from $to $kind $setup_before $setup_after $hold_after [expr {1e6 * $saving}]]
  }
  close $record
}

proc drop_changes {names} {
  set dropped [dict create]
  foreach name $names {
    dict set dropped $name 1
  }
  set kept {}
  foreach change $::changes {
    if {![dict exists $dropped [lindex $change 0]]} {
      lappend kept $change
    }
  }
  set ::changes $kept
}

# changes that break a slew, load or fanout limit go back, each judged with the others in
set electrical [electrical_violations]
if {$electrical > $electrical_before} {
  set blamed {}
  foreach change $changes {
    lassign $change name from to
    replace_cell [get_cells $name] $from
    set without [electrical_violations]
    if {$without < $electrical} {
      lappend blamed $name
      set electrical $without
    } else {
      replace_cell [get_cells $name] $to
    }
  }
  drop_changes $blamed
  puts "recover: [llength $blamed] changes undone for slew, load or fanout limits"
  if {$electrical > $electrical_before} {
    error "recover: the batch adds slew, load or fanout violations that no single change explains"
  }
}

write_changes
if {![llength $changes]} {
  puts "RECOVER $block_name batch $batch: 0 cells, nothing left with slack to spare"
  exit 0
}

# A change of threshold keeps the cell's layout but for its implant, so its wires stay.
# Resized cells are set inside an incremental route, which routes their nets again, on
# legal sites found with every other cell held where it stands.
proc route_cells {names masters} {
  remove_fillers
  global_route -start_incremental
  foreach name $names master $masters {
    replace_cell [get_cells $name] $master
  }
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $moving $name] && [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/8_recover_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1]
  set report [open $::build_dir/8_recover_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$violations} {
    error "recover: the route left $violations violations, listed in $::build_dir/8_recover_drc.rpt"
  }
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  return [dict size $nets]
}

proc extract_layout {} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $::build_dir/8_recover.spef
  read_parasitics $::build_dir/8_recover.spef
}

set resized {}
set resized_from {}
set resized_to {}
foreach change $changes {
  lassign $change name from to kind
  if {$kind eq "threshold"} continue
  replace_cell [get_cells $name] $from
  lappend resized $name
  lappend resized_from $from
  lappend resized_to $to
}
set routed_nets 0
if {[llength $resized]} {
  set routed_nets [route_cells $resized $resized_to]
}
extract_layout

# A level's own slack stays at zero or above, or no worse than it came, and so does its
# total negative slack. The same layout extracted again reads up to some thousandths of
# a ps apart.
set slack_noise 0.01
proc slack_faults {} {
  set faults {}
  dict for {key value} [level_slack] {
    set before [dict get $::slack_before $key]
    if {$value < min(0.0, $before) - $::slack_noise} {
      lappend faults [format "%s %.2f ps, was %.2f" $key $value $before]
    }
  }
  return $faults
}

# on extracted wires, changes on paths that now break the level's slack go back once
if {[llength [slack_faults]]} {
  report_checks -path_delay max -corner slow -group_path_count 3
  report_checks -path_delay min -corner fast -group_path_count 3
  set blamed_threshold {}
  set blamed_size {}
  set blamed_masters {}
  foreach change $changes {
    lassign $change name from to kind
    set sta_inst [get_cells $name]
    set setup_floor [expr {min(0.0, [dict get $slack_before slow.max])}]
    if {[cell_slack $sta_inst max] >= $setup_floor && [fanout_slack $sta_inst] >= $setup_floor &&
        [cell_slack $sta_inst min] >= min(0.0, [dict get $slack_before fast.min])} continue
    if {$kind eq "threshold"} {
      lappend blamed_threshold $name
      replace_cell $sta_inst $from
    } else {
      lappend blamed_size $name
      lappend blamed_masters $from
    }
  }
  set blamed [concat $blamed_threshold $blamed_size]
  puts "recover: [llength $blamed] changes undone on paths that broke the level's slack ([join [slack_faults] {; }])"
  if {![llength $blamed]} {
    error "recover: the level's slack broke ([join [slack_faults] {; }]) on paths through no changed cell"
  }
  if {[llength $blamed_size]} {
    incr routed_nets [route_cells $blamed_size $blamed_masters]
  }
  drop_changes $blamed
  extract_layout
  if {[llength [slack_faults]]} {
    error "recover: the level's slack is still broken ([join [slack_faults] {; }]) after the changes on its paths went back"
  }
  write_changes
}

set kinds [dict create threshold 0 size 0 threshold+size 0]
foreach change $changes {
  lassign $change - - - kind - - - saving
  dict incr kinds $kind
  set saved [expr {$saved + $saving}]
}

write_db $build_dir/8_recover.odb
write_def $build_dir/8_recover.def
write_verilog $build_dir/8_recover.v

report_design_area
report_corner_slack
set slack_after [level_slack]
puts [format "RECOVER %s batch %s: %d cells (threshold %d, size %d, both %d), %d nets routed, estimated %.2f uW saved, slack slow %.2f/%.2f fast %.2f/%.2f ps setup/hold" \
  $block_name $batch [llength $changes] [dict get $kinds threshold] [dict get $kinds size] [dict get $kinds threshold+size] \
  $routed_nets [expr {1e6 * $saved}] [dict get $slack_after slow.max] [dict get $slack_after slow.min] \
  [dict get $slack_after fast.max] [dict get $slack_after fast.min]]
