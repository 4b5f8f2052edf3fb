# Port budgets are set against the register nearest the mean clock arrival, and the
# partitions' own registers move that mean once they are read flat. With a reference
# file, the flat run takes the register that a run of the top on the partition's
# views chose, so that both time the top's ports as sign-off does.
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
  if {![file isfile $::env(FLAT_REFERENCE)]} {
    stop "$::env(FLAT_REFERENCE) is missing"
  }
  set references {}
  set source [open $::env(FLAT_REFERENCE)]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 2} {
      lappend references {*}$line
    }
  }
  close $source
  set source [open $::env(FLAT_SDC)]
  set text [read $source]
  close $source
  foreach {clock pin} $references {
    if {$pin eq "-"} continue
    if {[string first "\[at_mean_arrival $clock\]" $text] < 0} {
      stop "$::env(FLAT_SDC) sets no budget against the mean arrival of $clock"
    }
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  file mkdir $::env(FLAT_OUT)
  set pinned $::env(FLAT_OUT)/[file tail $::env(FLAT_SDC)]
  set copy [open $pinned w]
  puts $copy $text

  # the helper also propagates the clocks, and it is no longer called
  puts $copy "set_propagated_clock \[all_clocks\]"
  close $copy
  set ::env(FLAT_SDC) $pinned
}

# a missing input fails the check
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}
# with no SPEF for the partition, its copies are read from its timing view
if {[llength $::env(FLAT_SPEF)] != 1 || [llength $::env(FLAT_BLOCK_SPEF)] > 1} {
  stop "one SPEF is needed for the top and at most one for the partition"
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
  if {[llength $::env(FLAT_BLOCK_SPEF)]} {
    read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
  }
}

# drivers without parasitics, leaving aside tie cells and outputs that drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set gaps {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+((\S+)/\S+)$} $line -> pin_name instance_name]} continue
  set instance [get_cells -quiet $instance_name]
  if {$instance ne "" && [string match TIE* [get_property $instance ref_name]]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && ![llength [get_ports -quiet -of_objects $net]])} continue
  lappend gaps $pin_name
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
