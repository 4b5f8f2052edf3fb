set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set label "flat timing $corner $mode"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# every input must be there; a missing one is a failure, never a skip
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}
if {[llength $::env(FLAT_SPEF)] != 1 || [llength $::env(FLAT_BLOCK_SPEF)] != 1} {
  stop "one SPEF is needed for the top and one for the partition"
}

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
utl::redirectStringBegin
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
set failed [catch {link_design $top} message]
set linking [utl::redirectStringEnd]
if {$failed} {
  stop "the netlists did not link: $message"
}

# a cell without a timing view becomes an empty box, which only fill, decap and taps may be
set boxes {}
foreach {line cell} [regexp -all -inline -line {STA-0198\][^:]*: (\S+) is neither} $linking] {
  if {![string match FILLER* $cell] && ![string match DECAP* $cell] && ![string match TAPCELL* $cell]} {
    lappend boxes $cell
  }
}
if {[llength $boxes]} {
  stop "cells without a timing view: [lsort -unique $boxes]"
}

# parasitics: the top's own, then each copy of the partition under its instance
read_spef $::env(FLAT_SPEF)
set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $block} {
    lappend copies [get_full_name $instance]
  }
}
if {![llength $copies]} {
  stop "no instance of $block in $top"
}
foreach copy [lsort $copies] {
  read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
}

# nets without parasitics, tie cells aside
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set gaps {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)/\S+$} $line -> instance_name]} {
    set instance [get_cells -quiet $instance_name]
    if {$instance eq "" || ![string match TIE* [get_property $instance ref_name]]} {
      lappend gaps [string trim $line]
    }
  }
}
if {[llength $gaps]} {
  stop "[llength $gaps] drivers without parasitics, e.g. [lindex $gaps 0]"
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $::env(FLAT_SDC)} message]
set reading [utl::redirectStringEnd]
if {$failed} {
  stop "$::env(FLAT_SDC) did not read: $message"
}
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $reading]
if {[llength $unmatched]} {
  stop "names in $::env(FLAT_SDC) that match nothing: [lindex $unmatched 0]"
}

proc figure {args} {
  with_output_to_variable text { {*}$args -digits 4 }
  set value [lindex [string trim $text] end]
  if {![string is double -strict $value]} {
    stop "cannot read '[string trim $text]' from $args"
  }
  return $value
}

set setup_worst [figure report_worst_slack -max]
set setup_tns [figure report_tns -max]
set hold_worst [figure report_worst_slack -min]
set hold_tns [figure report_tns -min]
puts [format "  %s: %d copies of %s, setup worst %.1f ps TNS %.1f ps, hold worst %.1f ps TNS %.1f ps" \
  $top [llength $copies] $block $setup_worst $setup_tns $hold_worst $hold_tns]

if {$setup_worst < 0 || $hold_worst < 0} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min_max
  stop [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    [expr {min($setup_worst, 0)}] $setup_tns [expr {min($hold_worst, 0)}] $hold_tns]
}
puts [format "PASS %s: setup worst %.1f ps, hold worst %.1f ps" $label $setup_worst $hold_worst]
