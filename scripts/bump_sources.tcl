# writes the IR sources of the top's bumps for sign-off: VDD and VSS alternate on a
# 50 um array from a VDD bump at (25, 25) um, and each bump's pad is modelled by points
# on its own net's M9 straps under the pad
source [file join $::env(FLOW_DIR) lib common.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set bump_pitch 50.0
set bump_first 25.0
set pad_size 16.0
set point_step 4.0
set layer M9

# M9 strap boxes of each supply net
set straps {}
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
      lappend boxes [list [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]
    }
  }
  dict set straps $net_name $boxes
}

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$bump_first + $row * $bump_pitch < $die_height} {incr row} {
  for {set column 0} {$bump_first + $column * $bump_pitch < $die_width} {incr column} {
    set x [expr {$bump_first + $column * $bump_pitch}]
    set y [expr {$bump_first + $row * $bump_pitch}]
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net_name
    set found 0
    foreach box [dict get $straps $net_name] {
      lassign $box x0 y0 x1 y1
      set center [expr {($x0 + $x1) / 2}]
      if {abs($center - $x) > $pad_size / 2} continue
      for {set offset [expr {-$pad_size / 2}]} {$offset <= $pad_size / 2} {set offset [expr {$offset + $point_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $y0 || $point_y > $y1} continue
        dict lappend points $net_name [format {["%s", %.3f, %.3f]} $layer $center $point_y]
        incr found
      }
    }
    if {!$found} {
      error "bump sources: no $net_name strap on $layer under the bump at ($x, $y)"
    }
  }
}

set output [open $::env(BUMP_SOURCES) w]
puts $output "# written by scripts/bump_sources.tcl from the floorplan's grid (make bumps)"
puts $output "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, each a $pad_size um pad on its net's $layer straps"
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  puts $output "sources.$net_name = \["
  puts $output "  [join [dict get $points $net_name] ",\n  "],"
  puts $output "\]"
}
close $output
puts "bump sources: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] points"
