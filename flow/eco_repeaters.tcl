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

# The routed tree of a net
# The router writes each wire piece as a path of its own: a segment between
# two points on one layer, or a via at one point. Points on one layer join
# where one lies on a segment of another; a via joins its two layers. The
# result is a graph of nodes named level,x,y with the length of each edge.
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "REPEAT: [$net getName] has no routed wire"
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set level 0
  set last {}
  array set junction {}
  # Opcodes of dbWireDecoder: PATH 0, JUNCTION 1, SHORT 2, VWIRE 3, POINT 4,
  # POINT_EXT 5, VIA 6, TECH_VIA 7, RECT 8, ITERM 9, BTERM 10, RULE 11, END 12
  while {1} {
    set op [$decoder next]
    switch -- $op {
      12 break
      0 - 2 - 3 {
        set level [[$decoder getLayer] getRoutingLevel]
        set last {}
      }
      1 {
        set level [[$decoder getLayer] getRoutingLevel]
        set last $junction([$decoder getJunctionValue])
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        set junction([$decoder getJunctionId]) $point
        if {[llength $last]} {
          lappend segments [list $level {*}$last {*}$point]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
        if {$via eq "NULL" || ![llength $last]} {
          error "REPEAT: [$net getName] has a via that this stage cannot read"
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        lappend vias [list $bottom $top {*}$last]
        set level [expr {$level == $bottom ? $top : $bottom}]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list $segments $vias]
}

proc wire_tree {net} {
  lassign [wire_pieces $net] segments vias
  set points [dict create]
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    dict set points $level,$x1,$y1 1
    dict set points $level,$x2,$y2 1
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict set points $bottom,$x,$y 1
    dict set points $top,$x,$y 1
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    set on {}
    foreach key [dict keys $points $level,*] {
      lassign [split $key ,] - x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $key]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d0 a
      lassign [lindex $on $i] d1 b
      dict lappend edges $a [list $b [expr {$d1 - $d0}]]
      dict lappend edges $b [list $a [expr {$d1 - $d0}]]
    }
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict lappend edges $bottom,$x,$y [list $top,$x,$y 0]
    dict lappend edges $top,$x,$y [list $bottom,$x,$y 0]
  }
  return $edges
}

# The node where a pin joins the wire: the lowest one inside the pin's box
proc pin_node {edges iterm} {
  set box [$iterm getBBox]
  set best {}
  foreach key [dict keys $edges] {
    lassign [split $key ,] level x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {![llength $best] || $level < [lindex $best 0]} {
      set best [list $level $key]
    }
  }
  if {![llength $best]} {
    error "REPEAT: no wire node inside the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lindex $best 1]
}

# Nodes from one up to the driver's
proc path_up {parent node} {
  set path {}
  while {$node ne ""} {
    lappend path $node
    set node [dict get $parent $node]
  }
  return $path
}

# M7 in the core is four-fifths supply straps, and the nets of this stage
# keep the layers of their old route (below).
remove_fillers

# Cut along the route
# The loads are ranked by distance from the driver, and the ones beyond the
# widest step in that distance are the far ones. The repeater goes where the
# old route's branch to them leaves the rest of the net (the last node that
# every path from the driver to a far load passes), and drives that branch.
# On the net that needed this first, one load sat beside the driver and four
# others 100 um away in a row of bank wrappers, in three channels between
# the bank macros: the old route reached them below and above the macros.
set repeaters {}
set touched {}
set cuts [dict create]
set index 0
dict for {name slew} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "REPEAT: $name has no driving cell pin"
  }
  set edges [wire_tree $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  set ranked {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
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
  set far [lmap entry [lrange $ranked $cut end] {lindex $entry 0}]

  # Tree from the driver's pin, by breadth
  set root [pin_node $edges $driver]
  set parent [dict create $root {}]
  set length [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach next [dict get $edges $node] {
      lassign $next other d
      if {[dict exists $parent $other]} continue
      dict set parent $other $node
      dict set length $other [expr {[dict get $length $node] + $d}]
      lappend queue $other
    }
  }
  if {[dict size $parent] != [dict size $edges]} {
    error "REPEAT: $name's wire is not one connected tree from its driver"
  }
  set common [lreverse [path_up $parent [pin_node $edges [lindex $far 0]]]]
  foreach iterm [lrange $far 1 end] {
    set on [path_up $parent [pin_node $edges $iterm]]
    set kept {}
    foreach node $common {
      if {$node ni $on} break
      lappend kept $node
    }
    set common $kept
  }
  set branch [lindex $common end]
  lassign [split $branch ,] - x y
  # Nodes below the branch point, which the repeater drives
  set below [dict create $branch 1]
  foreach node [dict keys $parent] {
    foreach up [path_up $parent $node] {
      if {$up eq $branch} {
        dict set below $node 1
        break
      }
    }
  }
  dict set cuts $name [list $edges $parent $below $branch]

  set driver_master [[$driver getInst] getMaster]
  set master [expr {[string match BUF* [$driver_master getName]] ? $driver_master : [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]}]
  set repeater [odb::dbInst_create $block $master "repeater_$index"]
  set repeated [odb::dbNet_create $block "repeater_net_$index"]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeated
  }
  $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  lappend repeaters $repeater
  lappend touched $net $repeated
  puts [format "REPEAT: %s, %d of %d loads beyond a %.1f um step to %s (%s), at the route's branch to them at (%.3f, %.3f) um, %.1f um of wire from the driver" \
    $name [llength $far] [llength $ranked] [expr {double($widest) / $units}] [$repeater getName] [$master getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double([dict get $length $branch]) / $units}]]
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

# Guides along the old route
# With guides from an incremental global route, the detailed router laid the
# repeater's net across the bank macros on M4, through their obstructions,
# in five runs, whatever was done to the guides. Here each net gets the
# GCells of its own part of the old route, which was clean, and one GCell
# more on each side, on the layers that it used (M1 pieces on M2), and both
# get the GCells between the branch point and the repeater on M2 to M5. With
# the old route's GCells alone the router left 8 shorts with neighbours
# along them.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc cell_span {lines low high limit} {
  set from [lindex $lines 0]
  set to $limit
  foreach line $lines {
    if {$line <= $low} { set from $line }
    if {$line > $high} { set to $line; break }
  }
  return [list $from $to]
}
proc gcell_rect {xmin ymin xmax ymax} {
  lassign [cell_span $::grid_x $xmin $xmax [$::die xMax]] x0 x1
  lassign [cell_span $::grid_y $ymin $ymax [$::die yMax]] y0 y1
  return [list $x0 $y0 $x1 $y1]
}
# The GCells of a piece and one more on every side
proc corridor_rect {xmin ymin xmax ymax} {
  set step $::pitch
  return [gcell_rect [expr {max($xmin - $step, [$::die xMin])}] [expr {max($ymin - $step, [$::die yMin])}] \
    [expr {min($xmax + $step, [$::die xMax] - 1)}] [expr {min($ymax + $step, [$::die yMax] - 1)}]]
}
proc routing_layer {level} {
  return [[[ord::get_db] getTech] findRoutingLayer [expr {max($level, 2)}]]
}
proc add_guides {net rects} {
  foreach key [lsort -unique $rects] {
    lassign [split $key ,] level xmin ymin xmax ymax
    set layer [routing_layer $level]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $xmin $ymin $xmax $ymax] 0
  }
}
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
foreach repeater $repeaters {
  set input [[$repeater findITerm A] getNet]
  set output [[$repeater findITerm Y] getNet]
  lassign [dict get $cuts [$input getName]] edges parent below branch
  set sides [dict create input {} output {}]
  dict for {node up} $parent {
    if {$up eq ""} continue
    set side [expr {[dict exists $below $node] && $node ne $branch ? "output" : "input"}]
    lassign [split $node ,] l1 x1 y1
    lassign [split $up ,] l2 x2 y2
    foreach level [lsort -unique [list [expr {max($l1, 2)}] [expr {max($l2, 2)}]]] {
      if {$l1 == $l2} {
        set rect [corridor_rect [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      } else {
        set rect [corridor_rect $x1 $y1 $x1 $y1]
      }
      dict lappend sides $side [join [list $level {*}$rect] ,]
    }
  }
  lassign [split $branch ,] - bx by
  set box [$repeater getBBox]
  lassign [gcell_rect [expr {min($bx, [$box xMin]) - $pitch}] [expr {min($by, [$box yMin]) - $pitch}] \
    [expr {max($bx, [$box xMax]) + $pitch}] [expr {max($by, [$box yMax]) + $pitch}]] px0 py0 px1 py1
  set patch {}
  foreach level {2 3 4 5} {
    lappend patch [join [list $level $px0 $py0 $px1 $py1] ,]
  }
  foreach guide [$input getGuides] {
    odb::dbGuide_destroy $guide
  }
  add_guides $input [concat [dict get $sides input] $patch]
  add_guides $output [concat [dict get $sides output] $patch]
  puts [format "REPEAT: guides of %s: %d, of %s: %d, with the patch (%.2f, %.2f) to (%.2f, %.2f) um on M2 to M5" \
    [$input getName] [llength [$input getGuides]] [$output getName] [llength [$output getGuides]] \
    [expr {double($px0) / $units}] [expr {double($py0) / $units}] [expr {double($px1) / $units}] [expr {double($py1) / $units}]]
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source [file join [file dirname [info script]] route_layers.tcl]

# Pins without access
# The router can stop on a pin that has lost its access point (DRT-1231) on
# a net that no edit touched, here the scan enable of a lane flip-flop. That
# pin's net loses its wires too, and the route runs again.
proc find_net_or_inst {kind name} {
  set block [ord::get_db_block]
  set found [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$found eq "NULL"} {
    set name [string map {\\ {}} $name]
    set found [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  }
  return $found
}
proc route_once {report log} {
  file delete -force $report
  set command [list detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $report]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log $command} message]} break
    set file [open $log]
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {set pin}]]
    close $file
    if {$attempt == 4 || [llength $pins] == 0} {
      error "REPEAT: detailed route failed on attempt $attempt: $message"
    }
    set freed 0
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [find_net_or_inst inst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "REPEAT: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "REPEAT: $pin has no access point, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    # A pin whose net has no wires left would stop the router again
    if {$freed == 0} {
      error "REPEAT: detailed route stopped on pins of unrouted nets: $message"
    }
  }
}

# Violations in the router's report, with the nets that they name
proc leftovers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  set boxes {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  set count [regexp -all {violation type} $text]
  if {[llength $boxes] != $count} {
    error "REPEAT: read $count violations in $report but [llength $boxes] boxes"
  }
  return [list $count [lsort -unique $names] $boxes]
}

# The whole route again
# Routed into the design as it stood, the two nets were left with 8 shorts
# and end-of-line misses with their neighbours at the loads of banks 0, 4
# and 6 (the old route's GCells as guides) or 17 (one GCell more on each
# side), and taking the wires off the 179 nets within a GCell of them and
# routing again gave the same 17. Every signal and clock net therefore loses
# its wires and the router routes the whole design from its guides, as the
# router's stage did, with the two nets' guides from above.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "REPEAT: wires taken off $rerouted signal and clock nets"
set report $::env(REPORTS_DIR)/5_4_repeat_drc.rpt
route_once $report $::env(LOG_DIR)/5_4_repeat_route.log
lassign [leftovers $report] violations names boxes
puts "REPEAT: the route left $violations violations"
if {$violations > 0} {
  error "REPEAT: $violations routing violations left, on nets [join $names {, }]"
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
