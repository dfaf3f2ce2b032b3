# ECO on the routed database, by Vt swaps only

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(PUW_ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(PUW_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Extraction from flow/eco_extract.tcl, one corner at a time
proc annotate {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s: setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    lappend cells $inst
  }
  return $cells
}

proc slvt_share {block} {
  set cells [standard_cells $block]
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt [llength $cells]]
}

annotate $spef
report_corners "before"

# Swaps go through odb, never repair_timing or the global router. Both
# register the router's callbacks, whose incremental mode takes the wires
# off every net that a swap marks dirty. A swap between flavours of one cell
# keeps its layout and pins, so no wire changes.

# Faster and slower flavour of a cell, or NULL
proc flavour_master {inst direction} {
  set name [[$inst getMaster] getName]
  if {$direction eq "faster"} {
    set map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  } else {
    set map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  }
  set other [string map $map $name]
  if {$other eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

# Threshold voltage recovery
# SLVT cells with setup slack to spare go back to the LVT cell of the same
# size, whose layout and pins are the same, so no wire changes. Cells are
# taken in order of slack until the share is at the target, and any swapped
# cell that then ends up below the margin is swapped back.
set vt_target_pct 32.0
set vt_margin_ps 25.0
set vt_floor_ps 60.0

set candidates {}
foreach inst [standard_cells $block] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} continue
  set lvt [[ord::get_db] findMaster [string range $name 0 end-2]L]
  if {$lvt eq "NULL"} continue
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      set slack ""
      break
    }
    set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {![string is double -strict $pin_slack]} continue
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack eq "" || $slack < $vt_floor_ps} continue
  lappend candidates [list $inst $lvt $slack]
}
set candidates [lsort -real -decreasing -index 2 $candidates]

lassign [slvt_share $block] slvt cells
set wanted [expr {$slvt - int(floor($vt_target_pct / 100.0 * $cells))}]
puts [format "ECO Vt: %d SLVT of %d cells (%.2f%%), %d with %.0f ps to spare, %d to swap" \
  $slvt $cells [expr {100.0 * $slvt / $cells}] [llength $candidates] $vt_floor_ps $wanted]

set swapped {}
foreach entry [lrange $candidates 0 [expr {$wanted - 1}]] {
  lassign $entry inst lvt slack
  set slvt_master [$inst getMaster]
  $inst swapMaster $lvt
  lappend swapped [list $inst $slvt_master]
}

set restored 0
foreach entry $swapped {
  lassign $entry inst slvt_master
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $vt_margin_ps} {
      $inst swapMaster $slvt_master
      incr restored
      break
    }
  }
}
lassign [slvt_share $block] slvt cells
puts [format "ECO Vt: %d swapped to LVT, %d of them back to SLVT, now %d SLVT of %d cells (%.2f%%)" \
  [llength $swapped] $restored $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_corners "after Vt recovery"

# Setup by threshold voltage
# The worst path at the slow corner is taken one stage at a time: the cell
# with the largest delay on it that has a faster flavour, and drives no clock,
# moves to that flavour, and timing is updated. An endpoint whose path has no
# such cell left is reported and left. The margin covers the small
# differences between this session's timing and sign-off's.
# The cell with the largest stage delay on a path that has a faster
# flavour and drives no clock, or NULL
proc slowest_cell {path} {
  set best NULL
  set best_delay -1.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cells [get_cells -quiet -of_objects $pin]
      set inst [expr {[llength $cells] == 1 ? [sta::sta_to_db_inst $cells] : "NULL"}]
      set delay [expr {$arrival - $previous}]
      if {$inst ne "NULL" && $delay > $best_delay && [flavour_master $inst faster] ne "NULL" && ![drives_clock $inst]} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  return $best
}
set setup_margin_ps 3.0
set setup_swaps 0
set setup_stuck {}
for {set round 0} {$round < 400} {incr round} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin_ps -group_path_count 50 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$endpoint ni $setup_stuck} {
      set worst $path_end
      break
    }
  }
  if {$worst eq ""} break
  set best [slowest_cell $worst]
  if {$best eq "NULL"} {
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts [format "ECO setup: no faster flavour left on the path to %s (%.1f ps)" $endpoint [get_property $worst slack]]
    lappend setup_stuck $endpoint
    continue
  }
  $best swapMaster [flavour_master $best faster]
  incr setup_swaps
}
puts "ECO setup: $setup_swaps cells moved to a faster flavour"
report_corners "after setup swaps"

# Input pins over a slew at any corner
proc slew_over {limit_ps} {
  set over 0
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit_ps} {
      incr over
    }
  }
  return $over
}

# Slew by threshold voltage
# A net with a load pin over the margin at either corner gets the next faster
# flavour of its driver, up to three rounds. Liberty's limit is 320 ps.
set slew_margin_ps 300.0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slew_margin_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[flavour_master $inst faster] ne "NULL"} {
      lappend drivers $inst
    }
  }
  set drivers [lsort -unique $drivers]
  foreach inst $drivers {
    $inst swapMaster [flavour_master $inst faster]
  }
  puts "ECO slew: [llength $drivers] drivers moved to a faster flavour"
  if {[llength $drivers] == 0} break
}
puts "ECO slew: [slew_over $slew_margin_ps] pins over $slew_margin_ps ps, [slew_over 320.0] over Liberty's 320 ps"
report_corners "after slew swaps"

# Macro clock arrival
# Each macro clock pin hangs on two buffers of its own (feed, then last)
# below the register tree. After routing, the pins of bank 3, the queue and
# the weight memory arrived up to 11 ps before the earliest register pin at
# SS, which put the core-domain skew with macro pins at 84 ps (run clean-1).
# A pin that arrives before the earliest register pin gets its last buffer,
# then its feed buffer, in the slower flavour. Arrivals are the late ones,
# which this session takes at the slow corner.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![[$inst getMaster] isBlock] && "clk" in $clocks} {
    lappend register_pins $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    lappend macro_pins $iterm
  }
}
if {[llength $macro_pins] == 0} {
  error "no macro clock pin found"
}
set earliest_register ""
foreach pin $register_pins {
  set arrival [late_arrival $pin]
  if {[string is double -strict $arrival] && ($earliest_register eq "" || $arrival < $earliest_register)} {
    set earliest_register $arrival
  }
}
if {$earliest_register eq ""} {
  error "no register clock pin has an arrival"
}

set clock_swaps 0
foreach iterm $macro_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set feed_net [[$buffer findITerm A] getNet]
  set feed [expr {$feed_net eq "NULL" || [llength [$feed_net getITerms]] != 2 ? "NULL" : [[$feed_net getFirstOutput] getInst]}]
  foreach inst [list $buffer $feed] {
    if {$inst eq "NULL" || [late_arrival $pin] >= $earliest_register} break
    set master [flavour_master $inst slower]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr clock_swaps
  }
  puts [format "ECO macro clock: %s at %.1f ps, earliest register pin at %.1f ps" \
    [get_full_name $pin] [late_arrival $pin] $earliest_register]
}
puts "ECO macro clock: $clock_swaps buffers moved to a slower flavour"
report_corners "after macro clock swaps"

# Clock leaves
# With the grid of commit 89cc6f0, M7 in the core holds supply straps and the
# clock routes keep to M4 to M6 there. After routing, one leaf net of the
# array (16 pins over 52 x 22 um) had 65.7 ps of clock slew at TT against the
# 60 ps limit, and the skew with macro pins was 90.8 ps at SS, from a lane-7
# register (290.0 ps) to a binner register (380.9 ps) (run clean-3). Leaf
# buffers only change flavour here, which keeps every wire.
# - A leaf net whose worst clock pin slew at the slow corner is over
#   leaf_slew_ps gets its leaf buffer, and the buffer that feeds it, in the
#   faster flavour.
# - Then, up to eight times, the leaf buffer of the latest register pin moves
#   to the faster flavour and that of the earliest to the slower one. A move
#   that takes worst setup or hold below zero, or lower than it was when it
#   was already below zero, or does not narrow the spread, is undone and ends
#   the loop. Hold misses are mended after this step, so one that comes in
#   from the leaf split must not stop it: on the build of run clean-4 after
#   the split, hold at FF was -1.8 ps here, and a rule that wanted both
#   non-negative undid the first move and left the spread at 84.6 ps.
set leaf_slew_ps 75.0
proc leaf_buffer {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
  return [$driver getInst]
}
proc clock_spread {pins} {
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if {![string is double -strict $arrival]} continue
    if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival $pin] }
    if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival $pin] }
  }
  return [list $early $late]
}
# Worst setup and hold, each floored at zero: a move may not take either
# below this reference, nor lower one that is already below zero
proc timing_floor {} {
  return [list [expr {min(0.0, [sta::worst_slack -max])}] [expr {min(0.0, [sta::worst_slack -min])}]]
}
proc timing_kept {floor} {
  lassign $floor setup hold
  return [expr {[sta::worst_slack -max] >= $setup && [sta::worst_slack -min] >= $hold}]
}
set leaf_worst [dict create]
foreach pin $register_pins {
  set buffer [leaf_buffer $pin]
  set slew [get_property $pin slew_max]
  if {$buffer eq "NULL" || ![string is double -strict $slew]} continue
  set name [$buffer getName]
  if {![dict exists $leaf_worst $name] || $slew > [lindex [dict get $leaf_worst $name] 0]} {
    dict set leaf_worst $name [list $slew $pin]
  }
}
set leaf_swaps 0
dict for {name worst} $leaf_worst {
  lassign $worst slew pin
  if {$slew <= $leaf_slew_ps} continue
  set buffer [$block findInst $name]
  set feed_net [[$buffer findITerm A] getNet]
  set feed [expr {$feed_net eq "NULL" ? "NULL" : [$feed_net getFirstOutput]}]
  foreach inst [list $buffer [expr {$feed eq "NULL" ? "NULL" : [$feed getInst]}]] {
    if {$inst eq "NULL" || [flavour_master $inst faster] eq "NULL"} continue
    $inst swapMaster [flavour_master $inst faster]
    incr leaf_swaps
  }
  puts [format "ECO clock leaf: %s at %.1f ps slow-corner slew (%s), now %.1f ps" $name $slew \
    [get_full_name $pin] [get_property $pin slew_max]]
}
puts "ECO clock leaf: $leaf_swaps buffers moved to a faster flavour for slew"
set clock_pins $register_pins
foreach iterm $macro_pins {
  lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set balance_swaps 0
for {set round 0} {$round < 8} {incr round} {
  lassign [clock_spread $clock_pins] early late
  set spread [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "ECO clock spread: %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" $spread \
    [lindex $early 0] [get_full_name [lindex $early 1]] [lindex $late 0] [get_full_name [lindex $late 1]]]
  set floor [timing_floor]
  set moves {}
  foreach {end direction} [list $late faster $early slower] {
    set buffer [leaf_buffer [lindex $end 1]]
    if {$buffer eq "NULL" || [flavour_master $buffer $direction] eq "NULL"} continue
    lappend moves [list $buffer [$buffer getMaster]]
    $buffer swapMaster [flavour_master $buffer $direction]
  }
  if {[llength $moves] == 0} break
  lassign [clock_spread $clock_pins] new_early new_late
  if {![timing_kept $floor] || [lindex $new_late 0] - [lindex $new_early 0] >= $spread} {
    foreach move $moves { [lindex $move 0] swapMaster [lindex $move 1] }
    puts "ECO clock spread: last move undone"
    break
  }
  incr balance_swaps [llength $moves]
}
puts "ECO clock spread: $balance_swaps leaf buffers moved"
report_corners "after clock leaves"

# Hold by threshold voltage
# A cell whose output has less hold slack than the margin, and setup slack
# to spare there, moves to the next slower flavour (SLVT to LVT, LVT to RVT).
# After swaps, this session's timing differed from the timing with the
# extraction read again (on the split's build of run clean-4, hold at FF
# read non-negative before and -1.3 ps after), so the extraction is read
# again before the moves are judged.
# After each round, a moved cell that has left any of its signal pins under
# the setup margin goes back and is not moved again: a slower flip-flop also
# needs more setup time at its D pin, and on the split's build of run clean-4
# one flop that qualified by its output took setup at its own D pin to
# -3.1 ps. The hold margin covers the small differences between this
# session's timing and sign-off's; without it that build ended at +0.4 ps.
set hold_margin_ps 3.0
set hold_kept [dict create]
proc setup_short {inst limit_ps} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL RESET}} continue
    set setup [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $setup] && $setup < $limit_ps} {
      return 1
    }
  }
  return 0
}
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $hold_margin_ps} {incr round} {
  set moves {}
  foreach inst [standard_cells $block] {
    set master [flavour_master $inst slower]
    if {$master eq "NULL" || [drives_clock $inst] || [dict exists $hold_kept [$inst getName]]} continue
    set miss 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $hold] && $hold < $hold_margin_ps && [string is double -strict $setup] && $setup > $vt_floor_ps} {
        set miss 1
      }
    }
    if {$miss} {
      lappend moves [list $inst [$inst getMaster]]
      $inst swapMaster $master
    }
  }
  annotate $spef
  set back 0
  foreach move $moves {
    lassign $move inst previous
    if {[setup_short $inst $setup_margin_ps]} {
      $inst swapMaster $previous
      dict set hold_kept [$inst getName] 1
      incr back
      puts "ECO hold: [$inst getName] back to [$previous getName] for setup"
    }
  }
  if {$back > 0} {
    annotate $spef
  }
  puts "ECO hold: [llength $moves] cells moved to a slower flavour, $back of them back"
  if {[llength $moves] == $back} break
}

# Hold by clock leaf or launching flip-flop
# A hold miss left after the swaps gets, in this order, the first of these
# moves that helps: the leaf buffer that clocks its launching flip-flop in
# the slower flavour, which launches later; the leaf buffer that clocks its
# capturing flip-flop in the faster flavour, which captures earlier; or the
# launching flip-flop itself in the slower flavour, with the paths into its
# own input pins then sped up by the setup swaps above until they are back
# over the setup margin. A move is kept only if worst hold improves and worst
# setup stays at or above min(0, its value before), each judged on the
# extraction read again; up to six moves, while hold is under the margin.
# On the split's build of run clean-4 the last miss (-1.3 ps at FF) was a
# scan path from a lane-7 product register of lane_clk[0], whose own D pin
# had too little setup to swap the flop alone, to a carry register of
# clk_regs clocked 45 ps later; the launching leaf in the slower flavour did
# not help there.
proc leaf_of {pin} {
  if {[sta::object_type $pin] ne "Pin"} { return NULL }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] eq "NULL"} { return NULL }
  return [leaf_buffer [get_pins [$inst getName]/CLK]]
}
proc flop_of {pin} {
  if {[sta::object_type $pin] ne "Pin"} { return NULL }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] eq "NULL"} { return NULL }
  return $inst
}
# The slowest stage on the worst slow-corner path to pin (see slowest_cell)
# and that path's slack, or NULL and an empty slack
proc slowest_stage {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
  if {$path eq ""} { return [list NULL ""] }
  return [list [slowest_cell $path] [get_property $path slack]]
}
# Swaps that bring the setup slack of every signal input pin of inst up to
# limit_ps, as a list of {cell, master before} to undo them
proc speed_inputs {inst limit_ps} {
  set swaps {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL RESET}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set step 0} {$step < 30} {incr step} {
      lassign [slowest_stage $pin] cell slack
      if {$slack eq "" || $slack >= $limit_ps || $cell eq "NULL"} break
      lappend swaps [list $cell [$cell getMaster]]
      $cell swapMaster [flavour_master $cell faster]
    }
  }
  return $swaps
}
# One hold move on a leaf buffer (direction faster or slower) or on a
# launching flip-flop (direction flop); 1 if kept
proc try_hold_move {inst direction} {
  global spef setup_margin_ps
  if {$inst eq "NULL"} { return 0 }
  set target [expr {$direction eq "flop" ? "slower" : $direction}]
  if {[flavour_master $inst $target] eq "NULL"} { return 0 }
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set floor [timing_floor]
  set swaps [list [list $inst [$inst getMaster]]]
  $inst swapMaster [flavour_master $inst $target]
  if {$direction eq "flop"} {
    lappend swaps {*}[speed_inputs $inst [expr {$setup_margin_ps + 1.0}]]
  }
  annotate $spef
  set kept [expr {[timing_kept $floor] && [sta::worst_slack -min] > $hold}]
  if {$kept && $direction eq "flop" && [setup_short $inst $setup_margin_ps]} {
    set kept 0
  }
  puts [format "ECO hold: %s %s (%d cells): setup %.1f to %.1f ps, hold %.1f to %.1f ps%s" [$inst getName] \
    $direction [llength $swaps] $setup [sta::worst_slack -max] $hold [sta::worst_slack -min] \
    [expr {$kept ? "" : ", undone"}]]
  if {!$kept} {
    foreach swap [lreverse $swaps] {
      [lindex $swap 0] swapMaster [lindex $swap 1]
    }
    annotate $spef
  }
  return $kept
}
for {set round 0} {$round < 6 && [sta::worst_slack -min] < $hold_margin_ps} {incr round} {
  # Each move reads the extraction again, which frees the path ends found
  # before it: the cells are taken from the path first (reading the endpoint
  # of the old path end after an undone move crashed the session, run
  # clean-6).
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set launch_leaf [leaf_of $start]
  set capture_leaf [leaf_of $end]
  set launch_flop [flop_of $start]
  if {![try_hold_move $launch_leaf slower] &&
      ![try_hold_move $capture_leaf faster] &&
      ![try_hold_move $launch_flop flop]} break
}

# The wires are unchanged, so the extraction still holds: annotate it again
# and report the result.
annotate $spef
report_corners "after"
lassign [slvt_share $block] slvt cells
puts [format "ECO Vt: %d SLVT of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
