# Repeaters on long signal nets, on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(PUW_REPEAT_DB)
set ::clock_tree_built 1
read_sdc $::env(PUW_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc annotate {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "REPEAT %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# Signal nets with a load pin over the slew, worst corner
proc slow_nets {limit_ps} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $nets $name] || $slew > [dict get $nets $name]} {
      dict set nets $name $slew
    }
  }
  return $nets
}

annotate $::env(RESULTS_DIR)/5_4_repeat.spef
report_corners "before"

# The flow's ECO stage has already given these nets' drivers their fastest
# flavour, so what is left is wire. Liberty's limit is 320 ps at every
# corner.
set slew_margin_ps 300.0
set nets [slow_nets $slew_margin_ps]
dict for {name slew} $nets {
  puts [format "REPEAT: %s, worst load pin at %.1f ps" $name $slew]
}
puts "REPEAT: [dict size $nets] nets with a load pin over $slew_margin_ps ps"

if {[dict size $nets] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_repeat.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_repeat.sdc
  file copy -force $::env(RESULTS_DIR)/5_4_repeat.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_4_repeat.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# M7 in the core is four-fifths supply straps. Given M7, the incremental
# route put the first repeated net's 100 um run on it in one column, and the
# detailed router left 181 violations along it against the straps, so the
# nets of this stage route on M2 to M6.
source [file join [file dirname [info script]] route_layers.tcl]
set_routing_layers -signal M2-M6 -clock M4-M7
remove_fillers
global_route -start_incremental

# Split at the widest gap
# The loads are ranked by distance from the driver, and the ones beyond the
# widest step in that distance move to a repeater at their middle. On the
# net that needed this first, one load sat beside the driver and four others
# 100 um away in a row of bank wrappers.
set repeaters {}
set touched {}
set corridors [dict create]
set index 0
dict for {name slew} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "REPEAT: $name has no driving cell pin"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set ranked {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set cut 0
  set widest [lindex $ranked 0 1]
  for {set i 1} {$i < [llength $ranked]} {incr i} {
    set gap [expr {[lindex $ranked $i 1] - [lindex $ranked [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set far [lrange $ranked $cut end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]

  set corridor {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend corridor [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set corridors $name $corridor

  set driver_master [[$driver getInst] getMaster]
  set master [expr {[string match BUF* [$driver_master getName]] ? $driver_master : [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]}]
  set repeater [odb::dbInst_create $block $master "repeater_$index"]
  set repeated [odb::dbNet_create $block "repeater_net_$index"]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $repeated
  }
  $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  lappend repeaters $repeater
  lappend touched $net $repeated
  puts [format "REPEAT: %s, %d of %d loads beyond a %.1f um step to %s (%s) aimed at (%.1f, %.1f) um" $name \
    [llength $far] [llength $ranked] [expr {double($widest) / $units}] [$repeater getName] [$master getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr index
}

# Legalisation moves the repeaters alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repeaters} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $repeaters {
  lassign [[$inst findITerm Y] getAvgXY] found x y
  puts [format "REPEAT: %s legalised at (%.1f, %.1f) um" [$inst getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
source [file join [file dirname [info script]] route_layers.tcl]

# Guides along the old route
# The incremental route guides the nets along columns that the routed
# design has already filled, and the detailed router left 181 violations
# there with M7 (shorts with the supply straps) and 53 to 55 on M2 to M6
# (shorts with other nets, a clock trunk and a bank macro), with guides as
# routed and widened by three GCells. The old net's route has been taken off,
# so its corridor is free: the driver's net gets its old guides back, and
# the repeater's net those of them near its loads, each with the new guides
# near the repeater that join them.
proc overlaps {box xmin ymin xmax ymax} {
  return [expr {[$box xMin] <= $xmax && [$box xMax] >= $xmin && [$box yMin] <= $ymax && [$box yMax] >= $ymin}]
}
set grid [$block getGCellGrid]
set margin [expr {3 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
foreach repeater $repeaters {
  set input [[$repeater findITerm A] getNet]
  set output [[$repeater findITerm Y] getNet]
  set box [$repeater getBBox]
  set near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set far_box $near
  foreach iterm [$output getITerms] {
    set pin_box [$iterm getBBox]
    set far_box [list [expr {min([lindex $far_box 0], [$pin_box xMin] - $margin)}] [expr {min([lindex $far_box 1], [$pin_box yMin] - $margin)}] \
      [expr {max([lindex $far_box 2], [$pin_box xMax] + $margin)}] [expr {max([lindex $far_box 3], [$pin_box yMax] + $margin)}]]
  }
  set kept 0
  foreach guide [$input getGuides] {
    if {[overlaps [$guide getBox] {*}$near]} {
      incr kept
    } else {
      odb::dbGuide_destroy $guide
    }
  }
  set given 0
  foreach entry [dict get $corridors [$input getName]] {
    lassign $entry layer via_layer xmin ymin xmax ymax
    set rect [odb::new_Rect $xmin $ymin $xmax $ymax]
    odb::dbGuide_create $input $layer $via_layer $rect 0
    if {[overlaps $rect {*}$far_box]} {
      odb::dbGuide_create $output $layer $via_layer $rect 0
      incr given
    }
  }
  puts [format "REPEAT: %s has its %d old guides and %d new ones near %s, %s %d of the old ones" [$input getName] \
    [llength [dict get $corridors [$input getName]]] $kept [$repeater getName] [$output getName] $given]
}

# Pins without access
# The router can stop on a pin that has lost its access point (DRT-1231) on
# a net that no edit touched, here the scan enable of a lane flip-flop. That
# pin's net loses its wires too, and the route runs again.
set route_log $::env(LOG_DIR)/5_4_repeat_route.log
file delete -force $::env(REPORTS_DIR)/5_4_repeat_drc.rpt
set route_command [list detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/5_4_repeat_drc.rpt]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log $route_command} message]} break
  set file [open $route_log]
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {set pin}]]
  close $file
  if {$attempt == 4 || [llength $pins] == 0} {
    error "REPEAT: detailed route failed on attempt $attempt: $message"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "REPEAT: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "REPEAT: $pin has no access point, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set file [open $::env(REPORTS_DIR)/5_4_repeat_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations > 0} {
  error "REPEAT: $violations routing violations left"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "REPEAT: unrouted nets after the incremental route"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repeat_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_4_repeat.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repeat.sdc
file copy -force $::env(RESULTS_DIR)/5_4_repeat.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_repeat.sdc $::env(RESULTS_DIR)/5_route.sdc

# Result, from a new extraction
# The database is written first, since extraction in a session spoils the
# wires that a later write would keep.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repeat_after.spef
annotate $::env(RESULTS_DIR)/5_4_repeat_after.spef
proc worst_load {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
foreach inst $repeaters {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  puts [format "REPEAT after: %s at %.1f ps, %s at %.1f ps" [$input getName] [worst_load $input] \
    [$output getName] [worst_load $output]]
}
set left [slow_nets $slew_margin_ps]
dict for {name slew} $left {
  puts [format "REPEAT after: %s, worst load pin at %.1f ps" $name $slew]
}
puts "REPEAT after: [dict size $left] nets with a load pin over $slew_margin_ps ps, [dict size [slow_nets 320.0]] over 320 ps"
report_corners "after"
