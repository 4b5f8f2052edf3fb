# port registers' clock branches, on the extracted wires, since neither the
# placement's nor the global route's estimate shows how late a gated branch comes
# out. Slow clock buffers are sized up, late branches move and lose the hold
# buffers that their lateness had asked for, early leaves get delay buffers, and
# slow buffers are sized up again, each step routed and extracted before the next
# one is judged.
source [file join $flow_dir $block_name port_clocks.tcl]
set port_skew_aim 30.0
set clock_delay_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]

proc route_clock_changes {nets report} {
  if {![llength $nets]} {
    return
  }
  detailed_placement
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $report \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1]
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $::build_dir/7_eco_clock.spef
  read_parasitics $::build_dir/7_eco_clock.spef
  global_route -start_incremental
}

# Long clock wires and slow buffers first, since both move their branches, but only
# on the nets that have a slew to mend. Release 2.0's top had a clock net of 331 ps of
# slew at SS. On release 2.1's top the wire repair also put buffers into the trunk,
# where no pin was slow, which skewed the builder's branches by 100 ps and left setup
# 89 ps short before the ECO's repair, so those buffers come out again.
set clock_slew_limit 72.0
set slow_clock_nets [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet {clkbuf_*/A}]] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
  dict set slow_clock_nets [$net getName] 1
}
puts "clock tree: [dict size $slow_clock_nets] nets with more than $clock_slew_limit ps of slew at SS: [dict keys $slow_clock_nets]"

set clock_cells_before [dict create]
foreach inst [$block getInsts] {
  dict set clock_cells_before [$inst getName] 1
}
repair_clock_nets -max_wire_length 80

# each new buffer belongs to the net that it was put into, through the new buffers above it
set new_buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $clock_cells_before [$inst getName]]} {
    dict set new_buffers [$inst getName] $inst
  }
}
proc clock_repair_origin {inst new_buffers} {
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![dict exists $new_buffers [$driver getName]]} {
      return [$net getName]
    }
    set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  }
}
set unneeded {}
dict for {name inst} $new_buffers {
  if {![dict exists $slow_clock_nets [clock_repair_origin $inst $new_buffers]]} {
    lappend unneeded $name
  }
}
if {[llength $unneeded]} {
  remove_buffers [get_cells $unneeded]
}
puts "clock tree: the wire repair kept [expr {[dict size $new_buffers] - [llength $unneeded]}] of [dict size $new_buffers] buffers"
set long_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $clock_cells_before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set long_clock_nets [$net getName] $net }
  }
}
route_clock_changes [concat [dict values $long_clock_nets] [sharpen_clock_tree $clock_slew_limit]] $build_dir/7_eco_clock_drc.rpt
set ::moved_port_registers {}
set moved [balance_port_clocks $port_skew_aim $clock_delay_cell {} move]
route_clock_changes [concat $moved [release_hold_buffers $::moved_port_registers]] $build_dir/7_eco_clock_drc.rpt
route_clock_changes [balance_port_clocks $port_skew_aim $clock_delay_cell {} delay] $build_dir/7_eco_clock_drc.rpt

# a second round, since the first moves of large branches pull the mean earlier and
# can leave single registers late: at 0.769 ns two of them stayed 37 ps after the mean
set ::moved_port_registers {}
set moved [balance_port_clocks $port_skew_aim $clock_delay_cell {} move]
route_clock_changes [concat $moved [release_hold_buffers $::moved_port_registers]] $build_dir/7_eco_clock_drc.rpt
route_clock_changes [balance_port_clocks $port_skew_aim $clock_delay_cell {} delay] $build_dir/7_eco_clock_drc.rpt
route_clock_changes [sharpen_clock_tree $clock_slew_limit] $build_dir/7_eco_clock_drc.rpt
balance_port_clocks $port_skew_aim $clock_delay_cell {} {}

# post-route repair on extracted wires. The script returns the nets whose cells
# changed, for the incremental route.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# slews on extracted wires first: a few long nets ended 5% over the limit
repair_design_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# shift mode takes rst_n past its synchronizer straight to the reset tree's stage,
# a path that only the shift constraints time and that missed hold there by 23 ps at
# FF. The bypass input of the stage's mux gets four buffers of delay.
set reset_nets [list [[$block findBTerm rst_n] getNet]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_nets [[$inst findITerm Y] getNet]
    }
  }
}
set stage [$block findInst {u_reset.core_stage_n$_DFF_P_}]
set bypass_pins {}
foreach iterm [[[$stage findITerm D] getNet] getITerms] {
  if {![$iterm isOutputSignal]} continue
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] in $reset_nets} {
      lappend bypass_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"
    }
  }
}
if {![llength $bypass_pins]} {
  error "eco: no reset bypass in front of u_reset.core_stage_n"
}
for {set count 0} {$count < 4} {incr count} {
  insert_buffer -load_pins [get_pins $bypass_pins] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name reset_bypass_delay -net_name reset_bypass
}

# the row bus's repeaters and input hold buffers, after repair, as small as their paths allow
source [file join $flow_dir $block_name rowbus_sizes.tcl]
size_rowbus_cells 60.0 20.0 80.0

set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict values $touched
