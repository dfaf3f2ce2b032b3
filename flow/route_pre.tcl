# Global routing

source [file join [file dirname [info script]] route_layers.tcl]

# Clock trunk rule
# Every clock net that drives only tree buffers or clock gates gets double
# spacing on M4 to M7. Double width is not legal here, because the kit's width
# tables allow 0.024 um and then 0.12 um on M4 and M5, and 0.032 um and then
# 0.16 um on M6 and M7. The leaf nets keep the default rule.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width *1
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf || $loads == 0} continue
  $net setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "Clock trunk rule on $trunk_nets nets"
