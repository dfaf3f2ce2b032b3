# Release 1.2: leakage recovered on the routed database, by Vt swaps only
#
# Sign-off read 119.46 mW of virus power on run rev2-route-3's layout
# against the level's goal of 119.179 mW (release 1.1's figure), with 17.1 ps
# of setup slack at SS, while 19,216 of its 20,896 SLVT cells had 60 ps to
# spare at their outputs; the flow's own Vt recovery stops at a share of 32%
# and moved none. Here every combinational SLVT cell with 60 ps to spare and
# no clock on its output goes to the LVT cell of the same size, whose layout
# and pins are the same, so no wire changes and the extraction still holds.
# A swapped cell then under 25 ps at an output goes back, and while worst
# setup at the slow corner is under 10 ps (or under what it was, if lower),
# the swapped cells on the worst path go back. The weaker LVT driver also
# slows its net's edges: on run rev2-route-4, 15 input pins in the binner
# read 320 to 335 ps at SS in sign-off, over Liberty's 320 ps limit. So a
# swapped cell goes back while any pin of a net that it drives is over
# 280 ps, and so do the swapped cells on the net of any other pin that the
# swaps took over 280 ps (their inputs load it) and one stage ahead of its
# driver (they slow its input); the 40 ps under the limit
# cover the difference between the router's extraction, read here, and
# sign-off's. Flip-flops keep their flavour,
# since a slower one also needs more setup time at its own input.
#
# Reads 5_4_eco.odb (the ECO's result) and writes 5_4_power.odb, and again
# 5_route.odb, which the finishing steps read.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PUW_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set spare_ps 60.0
set keep_ps 25.0
set setup_floor_ps 10.0
set slew_cap_ps 280.0

proc timing_line {label} {
  set fields {}
  foreach corner $::env(CORNERS) {
    lappend fields [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts "POWER $label: [join $fields {; }]"
}

# Least setup slack at a cell's outputs, or "" when none is timed
proc output_slack {inst} {
  set least ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  return $least
}

# Largest slew, in ps, at any pin of the nets that a cell drives. The cell
# is found by name, as in output_slack (swapped cells are combinational and
# their names need no escape); the pins on its nets as timing objects.
proc driven_slew {inst} {
  set most 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set out [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $most} {
        set most $slew
      }
    }
  }
  return $most
}

# Input pins of cells over the slew cap, as a dict from the pin's name to
# the pin
proc over_cap_pins {cap} {
  set over [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $cap} {
      dict set over [get_full_name $pin] $pin
    }
  }
  return $over
}

# The cells that drive the nets into a cell's inputs, as database instances
proc cells_ahead {cell} {
  set ahead {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      lappend ahead [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  return $ahead
}

# SLVT cells among the standard cells that have logic (no tap or filler)
proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    incr count [string match *_ASAP7_75t_SL [$master getName]]
  }
  return $count
}

timing_line "before"
set over_before [over_cap_pins $slew_cap_ps]
set violations_before [sta::max_slew_violation_count]
puts "POWER slew: [dict size $over_before] input pins over $slew_cap_ps ps and $violations_before Liberty slew violations before the swaps"
set floor [expr {min($setup_floor_ps, [sta::worst_slack -max -corner slow])}]
set before [slvt_count]

set swapped [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name] || [$master isSequential] || [drives_clock $inst]} continue
  set lvt [[ord::get_db] findMaster [string range $name 0 end-2]L]
  if {$lvt eq "NULL"} continue
  set slack [output_slack $inst]
  if {$slack eq "" || $slack < $spare_ps} continue
  dict set swapped $inst $master
}
dict for {inst master} $swapped {
  $inst swapMaster [[ord::get_db] findMaster [string range [$master getName] 0 end-2]L]
}
puts "POWER swaps: [dict size $swapped] of $before SLVT cells to LVT"
timing_line "after the swaps"

set back 0
dict for {inst master} $swapped {
  set slack [output_slack $inst]
  if {$slack ne "" && $slack < $keep_ps} {
    $inst swapMaster $master
    dict unset swapped $inst
    incr back
  }
}
puts "POWER swaps: $back back to SLVT under $keep_ps ps"
timing_line "after the first undo"

# Slew: swapped drivers of nets over the cap go back, then swapped cells one
# stage ahead of an unswapped driver of a newly slow pin, until no pin that
# was under the cap before the swaps is over it
set slew_back 0
for {set round 0} {$round < 10} {incr round} {
  set moved 0
  dict for {inst master} $swapped {
    if {[driven_slew $inst] > $slew_cap_ps} {
      $inst swapMaster $master
      dict unset swapped $inst
      incr moved
    }
  }
  set new_pins 0
  dict for {name pin} [over_cap_pins $slew_cap_ps] {
    if {[dict exists $over_before $name]} continue
    incr new_pins
    set net_pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    set suspects {}
    foreach net_pin $net_pins {
      lappend suspects [sta::sta_to_db_inst [get_cells -of_objects $net_pin]]
    }
    foreach net_pin $net_pins {
      if {[get_property $net_pin direction] eq "output"} {
        lappend suspects {*}[cells_ahead [get_cells -of_objects $net_pin]]
      }
    }
    foreach suspect $suspects {
      if {[dict exists $swapped $suspect]} {
        $suspect swapMaster [dict get $swapped $suspect]
        dict unset swapped $suspect
        incr moved
      }
    }
  }
  incr slew_back $moved
  puts "POWER slew round $round: $moved back to SLVT; $new_pins pins newly over $slew_cap_ps ps before it"
  if {$moved == 0} break
}
set over_after [over_cap_pins $slew_cap_ps]
set new_over 0
foreach name [dict keys $over_after] {
  incr new_over [expr {![dict exists $over_before $name]}]
}
set violations_after [sta::max_slew_violation_count]
puts "POWER slew: $slew_back back to SLVT; [dict size $over_after] input pins over $slew_cap_ps ps ($new_over new) and $violations_after Liberty slew violations"
if {$new_over > 0 || $violations_after > $violations_before} {
  error "rev2_power: the swaps left $new_over pins newly over $slew_cap_ps ps and $violations_after Liberty slew violations ($violations_before before)"
}
timing_line "after the slew undo"

set path_back 0
for {set round 0} {$round < 500 && [sta::worst_slack -max -corner slow] < $floor} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set moved 0
  foreach point [get_property $path points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells] != 1} continue
    set inst [sta::sta_to_db_inst $cells]
    if {![dict exists $swapped $inst]} continue
    $inst swapMaster [dict get $swapped $inst]
    dict unset swapped $inst
    incr moved
  }
  if {$moved == 0} {
    puts [format "POWER setup: no swapped cell left on the worst path (%.1f ps)" [get_property $path slack]]
    break
  }
  incr path_back $moved
}
puts "POWER setup: $path_back more back to SLVT on the worst paths"
timing_line "after"
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack -max -corner $corner] < 0.0} {
    error "rev2_power: setup at $corner is negative after the swaps"
  }
  if {[sta::worst_slack -min -corner $corner] < 0.0} {
    error "rev2_power: hold at $corner is negative after the swaps"
  }
}
puts "POWER SLVT cells: $before before, [slvt_count] after ([dict size $swapped] kept as LVT)"

orfs_write_db $::env(RESULTS_DIR)/5_4_power.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_power.sdc
file copy -force $::env(RESULTS_DIR)/5_4_power.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_power.sdc $::env(RESULTS_DIR)/5_route.sdc
