source [file join $::env(FLOW_DIR) lib common.tcl]

read_db $build_dir/6_finish.odb
read_libraries
set ::clock_tree_built 1
read_constraints $sdc_file
set_layout_rules
read_parasitics $build_dir/6_final.spef

# the edits run inside one incremental routing session; every net whose pins they
# touch loses its wires and is routed again, and the layout is extracted anew
proc route_edits {nets} {
  detailed_placement
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/7_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1]
  set report [open $::build_dir/7_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$violations} {
    error "the ECO's route left $violations violations, listed in $::build_dir/7_eco_drc.rpt"
  }
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $::build_dir/7_eco.spef
  read_parasitics $::build_dir/7_eco.spef
}

remove_fillers
global_route -start_incremental
route_edits [source [file join $flow_dir $block_name eco.tcl]]

# cells whose size or place changed since the record, and the nets of their pins that
# have wires
proc changed_nets {record} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $record $name] && [dict get $record $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  return [dict values $touched]
}

proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

# Setup misses that only the final extraction shows get one more round of repair. On
# release 2.1's top the ECO's hold buffers, routed, took setup from +8.5 ps by the repair's
# estimate to -21 ps.
if {[worst_slack -max] < 0} {
  set record [cell_record]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  route_edits [changed_nets $record]
}

# hold misses that only the final extraction shows get one more round of repair
if {[worst_slack -min] < 0} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  route_edits [dict values $touched]
}

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v

report_design_area
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_clock_skew
