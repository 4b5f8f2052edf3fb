# The row bus's repeaters and the hold buffers before its first stage, each as small as its
# paths allow: setup slack at SS and hold slack at FF above their margins, and no slower
# edge than the larger of the cell's own and the limit. The cells are found from the data
# registers of both stages through the buffers and inverters on their nets.
proc rowbus_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set seen [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_rowbus\.(stage_data|row_out_data)\\?\[} [$inst getName]]} continue
    foreach pin_name {D QN} {
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL"} {
        lappend pending $net
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINVDC)} [[$inst getMaster] getName]]} continue
      dict set cells [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $cells]
}

# sizes of each kind, smallest first; the clock inverters stand for inverters of the same pins
set rowbus_sizes {
  inverter {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  buffer {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

proc size_rowbus_cells {setup_margin hold_margin slew_limit} {
  set changed 0
  set tried 0
  foreach inst [rowbus_cells] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|CKINVDC|BUF)x([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master -> kind drive vt]} continue
    set sizes [dict get $::rowbus_sizes [expr {$kind eq "BUF" ? "buffer" : "inverter"}]]
    set cell [get_cells [string map {\\ {}} $name]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set slew_before [get_property $output slew_max]
    incr tried
    foreach size $sizes {
      regexp {x([0-9]+)} $size -> size_drive
      if {$size_drive >= $drive} break
      replace_cell $cell ${size}_$vt
      if {[get_property $output slack_max] >= $setup_margin && [get_property $output slack_min] >= $hold_margin \
        && [get_property $output slew_max] <= max($slew_limit, $slew_before)} {
        incr changed
        break
      }
      replace_cell $cell $master
    }
  }
  puts "row bus: $changed of $tried repeaters and hold buffers made smaller"
}
