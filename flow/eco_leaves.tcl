# Second session of the ECO stage: clock leaf nets split on the routed
# database, with an incremental route.
#
# With the grid of commit 89cc6f0, M7 in the core holds supply straps and the
# clock routes keep to M4 to M6 there. After routing, one leaf net of the MAC
# array (clknet_leaf_8 of lane_clk[0], 16 pins over 52 x 22 um, 44 um from its
# buffer at the farthest) had 65.6 ps of clock-pin slew at TT against the
# 60 ps limit; the next worst leaf had 45.7 ps (run clean-4). The far-sink
# step after the tree (flow/cts_post.tcl) had found no leaf of that tree near
# enough with room left. A faster flavour of its buffer moved the slew by
# 0.1 ps, so the cause is the wire, not the drive.
#
# A leaf net whose worst clock-pin slew at the slow corner is over
# split_slew_ps is cut in two along its longer side, at the widest gap
# between its pins: that leaf had 12 pins west of the weight memory and 4
# east of it, 37 um apart, and its buffer on the west side. The leaf buffer
# moves to the middle of the part nearer to it, and a copy of it, fed by the
# same net, goes to the middle of the other part and drives it. Both
# buffers stay one tree level deep, so the pins keep their depth. The two
# buffers are put where they are aimed and held there, and only the cells
# near them that drive no clock may shift to make room. The leaf net, the
# new net, the feeding net and the nets of every shifted cell lose their
# wires, and the router lays them again from an incremental global route.
# The session reads the extraction of the routed database (flow/eco_extract.tcl)
# and writes 5_4_leaves.odb, which a second extraction and flow/eco.tcl read.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PUW_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route.spef
}

# TT is 0.84 of the slow corner's slew on the leaf above (65.6 against
# 78.3 ps), so 60 ps at the slow corner is about 50 ps at TT, 10 ps under
# the limit. At clean-4 only that one leaf was over it.
set split_slew_ps 60.0

# Leaf nets: clock nets driven by a buffer that reach a register clock pin
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  set name [$net getName]
  if {![dict exists $leaves $name] || $slew > [dict get $leaves $name]} {
    dict set leaves $name $slew
  }
}
if {[dict size $leaves] == 0} {
  error "no clock leaf net found"
}

set split {}
dict for {name slew} $leaves {
  if {$slew > $split_slew_ps} {
    lappend split $name
    puts [format "ECO leaves: %s at %.1f ps slow-corner clock-pin slew, to split" $name $slew]
  }
}
puts "ECO leaves: [llength $split] of [dict size $leaves] leaf nets over $split_slew_ps ps"

if {[llength $split] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_leaves.odb
  exit
}

proc centre_of {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Cells that may shift to make room: placed, within window_x_um and
# window_y_um of (x, y), and driving no clock net
set window_x_um 6.0
set window_y_um 2.0
proc releasable_near {x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set dx [expr {$::window_x_um * $units}]
  set dy [expr {$::window_y_um * $units}]
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $dx || [$box xMin] > $x + $dx || [$box yMax] < $y - $dy || [$box yMin] > $y + $dy} continue
    lappend cells [list $inst [expr {[$inst getPlacementStatus] eq "PLACED" && ![drives_clock $inst]}]]
  }
  return $cells
}

# Places inst on the row and site grid with its middle as near (x, y) as the
# cells under it allow: every cell that it overlaps must be releasable, and
# is then pushed aside by the legaliser. The cell is held (FIRM) there.
proc place_near {inst x y nearby} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set spots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] - [$box yMin] != $height || abs([$box yMin] + $height / 2 - $y) > 4 * $height} continue
    set origin [lindex [$row getOrigin] 0]
    set pitch [$row getSpacing]
    set base [expr {$origin + round(($x - $width / 2.0 - $origin) / $pitch) * $pitch}]
    for {set k -40} {$k <= 40} {incr k} {
      set left [expr {$base + $k * $pitch}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
      lappend spots [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  foreach spot [lsort -real -index 0 $spots] {
    lassign $spot distance left bottom orient
    set free 1
    foreach entry $nearby {
      lassign $entry other releasable
      if {$releasable || $other eq $inst} continue
      set box [$other getBBox]
      if {[$box xMin] < $left + $width && [$box xMax] > $left && [$box yMin] < $bottom + $height && [$box yMax] > $bottom} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "ECO leaves: no spot for [$inst getName] near ([expr {$x}], [expr {$y}])"
}

source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental

set moved_cells {}
set targets {}
set touched {}
set index 0
foreach name $split {
  set net [$block findNet $name]
  set buffer [[$net getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  # Cut along the longer side at the widest gap between pins
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lmap iterm $sinks {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set gap [expr {[lindex $ordered $i $axis] - [lindex $ordered [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lmap entry [lrange $ordered 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $ordered $cut end] {lindex $entry 0}]

  # The buffer keeps the part whose middle is nearer to it
  lassign [[$buffer findITerm Y] getAvgXY] found bx by
  lassign [centre_of $low] lx ly
  lassign [centre_of $high] hx hy
  if {abs($lx - $bx) + abs($ly - $by) <= abs($hx - $bx) + abs($hy - $by)} {
    set kept $low
    set given $high
  } else {
    set kept $high
    set given $low
  }

  set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$index"]
  set copy_net [odb::dbNet_create $block "clknet_split_$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  foreach iterm $given {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend moved_cells $buffer $copy
  lappend targets [concat $buffer [centre_of $kept]] [concat $copy [centre_of $given]]
  lappend touched $net $copy_net $feed
  puts [format "ECO leaves: %s cut in %d and %d pins at a %.1f um gap, %s at (%.1f, %.1f) um, %s at (%.1f, %.1f) um" $name \
    [llength $kept] [llength $given] [expr {double($widest) / $units}] [$buffer getName] \
    {*}[lmap v [centre_of $kept] {expr {$v / $units}}] [$copy getName] \
    {*}[lmap v [centre_of $given] {expr {$v / $units}}]]
  incr index
}

# The buffers are held at their spots, and the cells near them that may
# shift are left to the legaliser; every other placed cell is held, so that
# the buffers land where they are aimed rather than in the nearest gap, which
# in the array can lie 15 um away. Each cell that then moves has its nets
# routed again.
set released {}
foreach target $targets {
  lassign $target inst x y
  set nearby [releasable_near $x $y]
  place_near $inst $x $y $nearby
  foreach entry $nearby {
    lassign $entry other releasable
    if {$releasable && $other ni $moved_cells} {
      lappend released $other
    }
  }
}
set released [lsort -unique $released]
set before [dict create]
foreach inst $released {
  dict set before [$inst getName] [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $released} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst [concat $held $moved_cells] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved_cells {
  lassign [[$inst findITerm Y] getAvgXY] found x y
  puts [format "ECO leaves: %s legalised at (%.1f, %.1f) um" [$inst getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set shifted 0
foreach inst $released {
  if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
  incr shifted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
puts "ECO leaves: $shifted of [llength $released] cells near the buffers shifted"

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/5_4_leaves_drc.rpt

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO leaves: unrouted nets after the incremental route"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_leaves_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_4_leaves.odb
