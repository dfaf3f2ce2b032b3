# ECO on the routed database. Reads the router's 5_3_fillcell.odb and writes
# 5_4_eco.odb, which is also copied to 5_route.odb for the finishing steps.
# Every change here swaps a cell for another flavour of the same size, so the
# routing stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PUW_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Extraction, annotated at each corner on its own
proc extract_and_annotate {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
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

extract_and_annotate $spef
report_corners "before"

# A cell swap marks its nets dirty for the global router, which crashes
# (signal 11 in addDirtyNet) unless incremental routing is open. Closing it
# takes the wires off those nets, and nothing here routes them again yet.
global_route -start_incremental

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
# Cells on failing paths move to a faster flavour of the same size. Only
# the flavour changes, so no wire does.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
  report_corners "after setup swaps"
}

# Hold by threshold voltage
# A cell whose output misses hold and has setup slack to spare moves to the
# next slower flavour (SLVT to LVT, LVT to RVT).
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < 0} {incr round} {
  set swapped 0
  foreach inst [standard_cells $block] {
    set name [[$inst getMaster] getName]
    set slower_name [string map $slower $name]
    if {$slower_name eq $name} continue
    set master [[ord::get_db] findMaster $slower_name]
    if {$master eq "NULL"} continue
    set miss 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $hold] && $hold < 0 && [string is double -strict $setup] && $setup > $vt_floor_ps} {
        set miss 1
      }
    }
    if {$miss} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "ECO hold: $swapped cells moved to a slower flavour"
  if {$swapped == 0} break
}
report_corners "after"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
