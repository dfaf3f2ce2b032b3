# Hold buffers by cause, clock buffers and clock leaf nets of one database
#   SURVEY_DB=x.odb [SURVEY_SPEF=x.spef] SURVEY_SDC=constraints/func.sdc SURVEY_OUT=build/survey \
#     SURVEY_WIRES=routed|estimate openroad -no_init -exit scripts/clock_survey.tcl

source [file join [file dirname [info script]] asap7_views.tcl]

source [file join [file dirname [info script]] survey_procs.tcl]

set wires [setting SURVEY_WIRES routed]
if {$wires ni {routed estimate}} {
  fail "SURVEY_WIRES is $wires, not routed or estimate"
}
set array_prefix [setting SURVEY_ARRAY u_network/mac_array]
set out [setting SURVEY_OUT]
file mkdir $out

# Design, constraints and parasitics
# Hold is signed off at FF, so the hold buffers' endpoints are timed there.
load_survey_design FF

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set label [file tail $::env(SURVEY_DB)]

# A routed database is timed with its extraction only, never with placement
# estimates.
source [file join [file dirname [info script]] survey_parasitics.tcl]
if {$wires eq "routed" && !$routed} {
  fail "$label has no routed wires (SURVEY_WIRES=routed)"
}
sta::find_timing

proc um {value} {
  expr {double($value) / $::units}
}

# Role of a master on a net, by the kit's cell names
set roles [dict create]
proc role {master} {
  set name [$master getName]
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  if {[$master isBlock]} {
    set role macro
  } elseif {[string match ICG* $name]} {
    set role gate
  } elseif {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
    set role flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set role buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    set role inverter
  } elseif {[$master isCore]} {
    set role logic
  } else {
    set role physical
  }
  dict set ::roles $name $role
  return $role
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

# Macros and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
if {[llength $macros] == 0} {
  fail "no macro in $label"
}

# The keep-out is the placement blockage that also has routing obstructions
# over exactly its own area.
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach obstruction [$block getObstructions] {
    set other [$obstruction getBBox]
    if {[list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] eq $corners} {
      set keepout $corners
    }
  }
}
if {$keepout eq ""} {
  fail "no placement blockage with routing obstructions (the keep-out) in $label"
}
puts [format "SURVEY keep-out %.2f %.2f to %.2f %.2f um, %d macros" {*}[lmap v $keepout {um $v}] [llength $macros]]

# MAC array region
set array_cells 0
set array_box {}
foreach inst [$block getInsts] {
  if {[string first "$array_prefix/" [$inst getName]] != 0} continue
  set box [$inst getBBox]
  if {$array_cells == 0} {
    set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $array_box x0 y0 x1 y1
    set array_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  incr array_cells
}
if {$array_cells == 0} {
  fail "no cell under $array_prefix/ in $label"
}
set core [$block getCoreArea]
lassign $array_box x0 y0 x1 y1
puts [format "SURVEY MAC array: box of the %d cells under %s/, %.2f %.2f to %.2f %.2f um, %.0f%% of the core" \
  $array_cells $array_prefix {*}[lmap v $array_box {um $v}] \
  [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) / ([$core dx] * double([$core dy]))}]]

proc in_array {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $::array_box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Buffers by name
# The resizer names its buffers by purpose (holdN, rebufferN, placeN, wireN,
# inputN, outputN) and the tree builder names its own clkbuf_*, clkloadN and
# delaybuf_*. Our own hooks add clkbuf_macro_*, clkbuf_gate_delay_*,
# clkbuf_split_*, scan_in_buffer_*, scan_out_buffer_* and, in the ECO,
# eco1_hold_*.
set patterns [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[role $master] ni {buffer inverter}} continue
  set name [$inst getName]
  regexp {(?:[^/\\]|\\.)*$} $name leaf
  regsub -all {[0-9]+} $leaf N pattern
  dict lappend patterns $pattern [$master getName]
  if {[regexp {(^|[^\\]/)(hold[0-9]+|eco[0-9]*_hold_[0-9]+)$} $name]} {
    lappend hold_buffers $inst
  }
}
set table [open $out/buffer_names.txt w]
puts $table "# $label: buffers and inverters by leaf name, digits as N"
puts $table [format "%-44s %7s  %s" pattern count masters]
foreach {pattern masters} [lsort -stride 2 -index 0 $patterns] {
  set count [dict create]
  foreach master $masters {
    dict incr count $master
  }
  puts $table [format "%-44s %7d  %s" $pattern [llength $masters] [lsort -stride 2 -index 1 -integer -decreasing $count]]
}
close $table
if {[llength $hold_buffers] == 0} {
  fail "no hold buffer (holdN, ecoN_hold_N) in $label"
}

# Hold buffers by cause
# From each hold buffer the walk goes forward through buffers, and through
# up to four levels of other logic, to flip-flop, clock gate and macro pins
# and output ports. A buffer whose endpoints have more than one cause is
# shared, and takes the cause of its endpoint with the least hold slack at
# FF.
set logic_levels 4
proc hold_endpoints {inst} {
  set endpoints {}
  set through_logic 0
  set pending [list [list [[$inst getFirstOutput] getNet] 0]]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list functional [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role [$load getMaster]] {
        macro {
          lappend endpoints [list macro [$load getName]/$pin]
        }
        flop - gate {
          lappend endpoints [list [expr {$pin eq "SI" ? "scan" : "functional"}] [$load getName]/$pin]
        }
        buffer {
          lappend pending [list [[$load getFirstOutput] getNet] $level]
        }
        default {
          if {$level >= $::logic_levels} continue
          set through_logic 1
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [list [$output getNet] [expr {$level + 1}]]
            }
          }
        }
      }
    }
  }
  list $endpoints $through_logic
}

proc hold_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set slack [get_property $pin slack_min]
  expr {[string is double -strict $slack] ? $slack : ""}
}

set causes {scan macro functional unresolved}
set cause_names {scan "scan input" macro "macro input" functional functional unresolved unresolved}
foreach cause $causes {
  set hold_count($cause) 0
  set hold_array($cause) 0
  set hold_shared($cause) 0
  set hold_logic($cause) 0
}
set hold_area 0.0
set hold_origins [dict create]
set hold_masters [dict create]
set rows [open $out/hold_buffers.tsv w]
puts $rows [join {buffer master origin x_um y_um in_array cause endpoint_causes endpoints through_logic
  worst_endpoint worst_slack_ps} \t]
foreach inst $hold_buffers {
  lassign [hold_endpoints $inst] endpoints through_logic
  set kinds [lsort -unique [lmap endpoint $endpoints {lindex $endpoint 0}]]
  set worst ""
  foreach endpoint $endpoints {
    lassign $endpoint kind name
    set slack [hold_slack $name]
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $kind $name]
    }
  }
  if {[llength $kinds] == 0} {
    set cause unresolved
  } elseif {[llength $kinds] == 1} {
    set cause [lindex $kinds 0]
  } elseif {$worst ne ""} {
    set cause [lindex $worst 1]
    incr hold_shared($cause)
  } else {
    set cause unresolved
  }
  set inside [in_array $inst]
  incr hold_count($cause)
  incr hold_array($cause) $inside
  incr hold_logic($cause) $through_logic
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set origin [expr {[string match *eco*_hold_* [$inst getName]] ? "eco" : "repair"}]
  dict incr hold_origins $origin
  dict incr hold_masters [$master getName]
  lassign [$inst getLocation] x y
  puts $rows [join [list [$inst getName] [$master getName] $origin [format %.2f [um $x]] [format %.2f [um $y]] \
    $inside $cause [expr {[llength $kinds] ? [join $kinds +] : "-"}] [llength $endpoints] $through_logic \
    [expr {$worst eq "" ? "-" : [lindex $worst 2]}] [expr {$worst eq "" ? "-" : [format %.1f [lindex $worst 0]]}]] \t]
}
close $rows

set report [open $out/clock_survey.txt w]
puts $report "Survey of $label"
puts $report ""
puts $report "Hold buffers by cause ([join [lmap {origin count} $hold_origins {format "%s %d" $origin $count}] ", "]; $hold_masters)"
puts $report "Timing at FF with $parasitics. The array box is that of the cells under $array_prefix/:"
puts $report "[join [lmap v $array_box {format %.2f [um $v]}] { }] um."
puts $report [format "%-12s %8s %9s %8s %14s" cause buffers "in array" shared "through logic"]
set total 0
set total_array 0
foreach cause $causes {
  puts $report [format "%-12s %8d %9d %8d %14d" [dict get $cause_names $cause] $hold_count($cause) $hold_array($cause) \
    $hold_shared($cause) $hold_logic($cause)]
  incr total $hold_count($cause)
  incr total_array $hold_array($cause)
}
puts $report [format "%-12s %8d %9d" total $total $total_array]
puts [format "SURVEY hold buffers %d (%s), %.1f um2: scan input %d (%d in array), macro input %d (%d), functional %d (%d), unresolved %d; %d shared between causes" \
  $total [join [lmap {origin count} $hold_origins {format "%s %d" $origin $count}] ", "] $hold_area \
  $hold_count(scan) $hold_array(scan) $hold_count(macro) $hold_array(macro) \
  $hold_count(functional) $hold_array(functional) $hold_count(unresolved) \
  [expr {$hold_shared(scan) + $hold_shared(macro) + $hold_shared(functional)}]]

# Clock network
# The walk starts at each clock's source port and passes buffers, inverters,
# clock gates and any other cell that the clock reaches. A flip-flop's CLK
# pin and a macro's clk, rclk or wclk pin are sinks, and a net that drives a
# sink is a leaf.
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    lappend pending [list [$bterm getNet] [get_name $clock]]
  }
}
if {[llength $pending] == 0} {
  fail "no clock source in $::env(SURVEY_SDC)"
}

set nets [dict create]
set order {}
set tree_cells {}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net clock
  set name [$net getName]
  if {[dict exists $nets $name]} continue
  lappend order $name

  set driver ""
  set points {}
  set sinks 0
  set macro_pins 0
  set gates 0
  set children {}
  set own_macros {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    }
    lappend points $point
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
      continue
    }
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    switch [role [$inst getMaster]] {
      flop {
        if {$pin eq "CLK"} {
          incr sinks
        }
      }
      macro {
        if {$pin in {clk rclk wclk}} {
          incr sinks
          incr macro_pins
          lappend own_macros [$inst getName]
        }
      }
      gate {
        if {$pin eq "CLK"} {
          incr gates
          lappend children [list [[$inst findITerm GCLK] getNet] $clock]
          lappend tree_cells [list $inst $clock $name]
        }
      }
      default {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [list [$output getNet] $clock]
          }
        }
        lappend tree_cells [list $inst $clock $name]
      }
    }
  }
  if {$driver eq ""} {
    fail "clock net $name has no driver"
  }
  dict set nets $name [dict create net $net clock $clock driver $driver points $points sinks $sinks \
    macro_pins $macro_pins gates $gates children [lmap child $children {[lindex $child 0] getName}] \
    own_macros $own_macros]
  lappend pending {*}$children
}

# Net kinds
# A leaf drives a sink. A trunk net drives no sink but has a clock gate
# below it, so it lies above the gated trees. The rest is internal tree.
foreach name [lreverse $order] {
  set record [dict get $nets $name]
  set gate_below [expr {[dict get $record gates] > 0}]
  foreach child [dict get $record children] {
    if {[dict exists $nets $child gate_below] && [dict get $nets $child gate_below]} {
      set gate_below 1
    }
  }
  if {[dict get $record sinks] > 0} {
    set kind leaf
  } elseif {$gate_below} {
    set kind trunk
  } else {
    set kind internal
  }
  dict set nets $name gate_below $gate_below
  dict set nets $name kind $kind
}

# Crossings of a macro or the keep-out
# A net's own macros are left out, since its pin lies inside their outline.
proc crossed {box own_macros} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach macro $::macros {
    lassign $macro name macro_box
    if {$name in $own_macros} continue
    if {[overlaps $macro_box $x0 $y0 $x1 $y1]} {
      lappend found $name
    }
  }
  if {[overlaps $::keepout $x0 $y0 $x1 $y1]} {
    lappend found keep-out
  }
  return $found
}

# Routed length of a net and what its shapes cross
# The length runs along the centre line from point to point of each path.
# The wire's own getLength reaches Tcl only as a pointer.
proc routed_wire {net own_macros} {
  set length 0
  set found {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$iterator getNextShape $shape]} {
      set rect [$shape cget -shape]
      set point [$shape cget -point]
      if {![$rect isVia]} {
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
      lappend found {*}[crossed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $own_macros]
    }
  }
  list [um $length] [lsort -unique $found]
}

# Wire length
# Routed length comes from each net's wires. Before routing, the half
# perimeter of the net's pins stands in for it.
set unrouted 0
foreach name $order {
  set record [dict get $nets $name]
  set xs [lmap point [dict get $record points] {lindex $point 0}]
  set ys [lmap point [dict get $record points] {lindex $point 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  dict set nets $name box $box
  if {$wires eq "routed"} {
    if {[[dict get $record net] getWire] eq "NULL"} {
      incr unrouted
      continue
    }
    lassign [routed_wire [dict get $record net] [dict get $record own_macros]] length found
    dict set nets $name length $length
    dict set nets $name wire_crossings $found
  } else {
    lassign $box x0 y0 x1 y1
    dict set nets $name length [um [expr {$x1 - $x0 + $y1 - $y0}]]
  }
}
if {$unrouted > 0} {
  fail "$unrouted of [llength $order] clock nets of $label have no routed wires (SURVEY_WIRES=routed)"
}
set length_label [expr {$wires eq "routed" ? "routed" : "estimated from the pins' half perimeter, not routed"}]

# Clock buffers
# The tree builder's dummy loads (clkloadN) drive nothing and are counted
# apart from the cells that drive the tree.
foreach group {buffer dummy gate} {
  set cell_masters($group) [dict create]
  set cell_area($group) 0.0
  set cell_array($group) 0
}
foreach entry $tree_cells {
  lassign $entry inst clock net
  set master [$inst getMaster]
  set output [$inst getFirstOutput]
  if {[role $master] eq "gate"} {
    set group gate
  } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set group dummy
  } else {
    set group buffer
  }
  dict incr cell_masters($group) [$master getName]
  incr cell_array($group) [in_array $inst]
  set cell_area($group) [expr {$cell_area($group) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach group {buffer dummy gate} {
  set cell_count($group) [tcl::mathop::+ 0 {*}[dict values $cell_masters($group)]]
  set cell_masters($group) [lsort -stride 2 -index 1 -integer -decreasing $cell_masters($group)]
}

puts $report ""
puts $report [format "%-28s %8s %8s %8s" master buffers "dummy" gates]
foreach master [lsort -unique [concat [dict keys $cell_masters(buffer)] [dict keys $cell_masters(dummy)] \
                                 [dict keys $cell_masters(gate)]]] {
  set counts {}
  foreach group {buffer dummy gate} {
    lappend counts [expr {[dict exists $cell_masters($group) $master] ? [dict get $cell_masters($group) $master] : 0}]
  }
  puts $report [format "%-28s %8d %8d %8d" $master {*}$counts]
}
puts $report [format "%-28s %8d %8d %8d" total $cell_count(buffer) $cell_count(dummy) $cell_count(gate)]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "area um2" $cell_area(buffer) $cell_area(dummy) $cell_area(gate)]
puts $report [format "%-28s %8d %8d %8d" "in the array box" $cell_array(buffer) $cell_array(dummy) $cell_array(gate)]

set kinds {trunk internal leaf}
foreach kind $kinds {
  set kind_nets($kind) 0
  set kind_length($kind) 0.0
  set kind_rule($kind) 0.0
}
set rows [open $out/clock_nets.tsv w]
puts $rows [join {net clock kind rule pins length_um} \t]
foreach name $order {
  set record [dict get $nets $name]
  set kind [dict get $record kind]
  set rule [[dict get $record net] getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  incr kind_nets($kind)
  set kind_length($kind) [expr {$kind_length($kind) + [dict get $record length]}]
  if {$rule ne "-"} {
    set kind_rule($kind) [expr {$kind_rule($kind) + [dict get $record length]}]
  }
  puts $rows [join [list $name [dict get $record clock] $kind $rule [llength [dict get $record points]] \
    [format %.2f [dict get $record length]]] \t]
}
close $rows
set clock_length [expr {$kind_length(trunk) + $kind_length(internal) + $kind_length(leaf)}]
puts $report ""
puts $report "Clock wire length, $length_label. A trunk net has a clock gate below it and drives no sink."
puts $report [format "%-10s %6s %11s %17s" kind nets "length um" "on an NDR um"]
foreach kind $kinds {
  puts $report [format "%-10s %6d %11.1f %17.1f" $kind $kind_nets($kind) $kind_length($kind) $kind_rule($kind)]
}
puts $report [format "%-10s %6d %11.1f %17.1f" total [llength $order] $clock_length \
  [expr {$kind_rule(trunk) + $kind_rule(internal) + $kind_rule(leaf)}]]

puts [format "SURVEY clock buffers %d (%s), %.1f um2, %d in the array box; dummy loads %d, %.1f um2; clock gates %d" \
  $cell_count(buffer) [join [lmap {master count} $cell_masters(buffer) {format "%s %d" $master $count}] ", "] \
  $cell_area(buffer) $cell_array(buffer) $cell_count(dummy) $cell_area(dummy) $cell_count(gate)]
puts [format "SURVEY clock wire %.1f um %s: trunk %.1f um (%d nets), internal %.1f um (%d), leaf %.1f um (%d)" \
  $clock_length $length_label $kind_length(trunk) $kind_nets(trunk) $kind_length(internal) $kind_nets(internal) \
  $kind_length(leaf) $kind_nets(leaf)]

# Leaf nets
set leaves {}
foreach name $order {
  set record [dict get $nets $name]
  if {[dict get $record kind] ne "leaf"} continue
  lassign [dict get $record box] x0 y0 x1 y1
  lassign [dict get $record driver] driver_x driver_y
  set reach 0
  foreach point [dict get $record points] {
    lassign $point x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set width [um [expr {$x1 - $x0}]]
  set height [um [expr {$y1 - $y0}]]
  set box_crossings [crossed [dict get $record box] [dict get $record own_macros]]
  set wire_crossings {}
  if {$wires eq "routed"} {
    set wire_crossings [dict get $record wire_crossings]
  }
  lappend leaves [list $name [dict get $record clock] [dict get $record sinks] [dict get $record macro_pins] \
    $width $height [expr {max($width, $height)}] [um $reach] [dict get $record length] $box_crossings $wire_crossings]
}
if {[llength $leaves] == 0} {
  fail "no leaf clock net in $label"
}

set leaves [lsort -real -decreasing -index 6 $leaves]
set rows [open $out/leaf_nets.tsv w]
puts $rows [join {net clock sinks macro_pins width_um height_um span_um reach_um length_um box_crosses wire_crosses} \t]
set span_limit_um 25.0
set wide 0
set far 0
set box_crossing 0
set wire_crossing 0
foreach leaf $leaves {
  lassign $leaf name clock sinks macro_pins width height span reach length box_crossings wire_crossings
  puts $rows [join [list $name $clock $sinks $macro_pins [format %.2f $width] [format %.2f $height] [format %.2f $span] \
    [format %.2f $reach] [format %.2f $length] [expr {[llength $box_crossings] ? [join $box_crossings ,] : "-"}] \
    [expr {$wires ne "routed" ? "unrouted" : [llength $wire_crossings] ? [join $wire_crossings ,] : "-"}]] \t]
  incr wide [expr {$span > $span_limit_um}]
  incr far [expr {$reach > $span_limit_um}]
  incr box_crossing [expr {[llength $box_crossings] > 0}]
  incr wire_crossing [expr {$wires eq "routed" && [llength $wire_crossings] > 0}]
}
close $rows

lassign [lindex $leaves 0] widest_name widest_clock widest_sinks widest_macros widest_width widest_height widest_span
set farthest [lindex [lsort -real -decreasing -index 7 $leaves] 0]
puts $report ""
puts $report "Leaf nets: span is the larger side of the box of the net's pins, driver included; reach is the"
puts $report "largest Manhattan distance from the driver to a pin."
puts $report [format "  %d leaf nets, %d sinks" [llength $leaves] [tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]]]
puts $report [format "  widest %s, %.1f x %.1f um, %d sinks" $widest_name $widest_width $widest_height $widest_sinks]
puts $report [format "  farthest reach %s, %.1f um" [lindex $farthest 0] [lindex $farthest 7]]
puts $report "  span over $span_limit_um um: $wide; reach over $span_limit_um um: $far"
puts $report "  pin box crossing a macro or the keep-out: $box_crossing"
puts $report "  routed wires crossing a macro or the keep-out: [expr {$wires eq "routed" ? $wire_crossing : "not routed"}]"
puts $report ""
puts $report "The 20 widest:"
puts $report [format "%-60s %-8s %5s %7s %7s %7s %7s  %-24s %s" net clock sinks "x um" "y um" "reach" "length" \
  "box crosses" "wires cross"]
foreach leaf [lrange $leaves 0 19] {
  lassign $leaf name clock sinks macro_pins width height span reach length box_crossings wire_crossings
  puts $report [format "%-60s %-8s %5d %7.1f %7.1f %7.1f %7.1f  %-24s %s" $name $clock $sinks $width $height $reach \
    $length [expr {[llength $box_crossings] ? [join $box_crossings ,] : "-"}] \
    [expr {$wires ne "routed" ? "unrouted" : [llength $wire_crossings] ? [join $wire_crossings ,] : "-"}]]
}
close $report

puts [format "SURVEY leaf nets %d: widest span %.1f um (%s), farthest reach %.1f um; span over %.0f um %d, reach over %.0f um %d; crossing a macro or the keep-out: %d by pin box, %s" \
  [llength $leaves] $widest_span $widest_name [lindex $farthest 7] $span_limit_um $wide $span_limit_um $far $box_crossing \
  [expr {$wires eq "routed" ? "$wire_crossing by routed wires" : "wires not routed"}]]
puts "SURVEY tables in $out: clock_survey.txt, hold_buffers.tsv, clock_nets.tsv, leaf_nets.tsv, buffer_names.txt"
