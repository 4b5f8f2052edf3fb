# release 2.0's tree, with the gates that synthesis inferred sized by the load of
# their bank and the RTL's unit gates at x4, as released
source [file join $flow_dir lib gate_sizes.tcl]
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  set name [get_full_name $gate]
  if {[string match spare_* $name] || [string match clockgate* $name]} continue
  replace_cell $gate ICGx4_ASAP7_75t_R
}
size_inferred_clock_gates
detailed_placement

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30 -distance_between_buffers 100
