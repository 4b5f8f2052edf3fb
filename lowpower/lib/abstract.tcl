source [file join $::env(FLOW_DIR) lib common.tcl]

# one corner a session: with several loaded, every view takes the slow corner's
# clock-to-output, which hides hold at the top
set view_stage $::env(FLOW_VIEW_STAGE)
set view_corner $::env(FLOW_VIEW_CORNER)
read_db $build_dir/$view_stage.odb
read_libraries $view_corner
if {$view_stage ne "3_place"} {
  set ::clock_tree_built 1
}

# the view is timed without the port drivers of the constraints, since the top's
# own cells drive these pins and would otherwise be counted twice.
set source [open $sdc_file]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set view_sdc $build_dir/$block_name.view.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
read_constraints $view_sdc
set_layout_rules

set routed_parasitics {6_finish 6_final.spef 7_eco 7_eco.spef 8_recover 8_recover.spef}
if {[dict exists $routed_parasitics $view_stage]} {
  read_parasitics $build_dir/[dict get $routed_parasitics $view_stage] $view_corner
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block_name}_$view_corner $build_dir/$block_name.$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block_name.lef
}
