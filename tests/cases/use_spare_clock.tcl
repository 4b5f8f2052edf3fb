# a placed level with one unused spare flop clocked from a functional flop's clock net, so
# that the spare counts as used and stands on no chain
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set spare ""
set clock_net ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {[tie_driven $net]} {
    if {$spare eq ""} { set spare $inst }
  } elseif {$clock_net eq ""} {
    set clock_net $net
  }
}
if {$spare eq "" || $clock_net eq ""} {
  error "case: no unused spare flop or no clocked flop in $::env(CASE_SOURCE)"
}

# spares and their tie nets are marked do-not-touch, so the mark is lifted first
set clock_pin [$spare findITerm CLK]
$spare setDoNotTouch 0
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
odb::dbITerm_connect $clock_pin $clock_net
puts "case: [$spare getName] clocked from [$clock_net getName]"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
