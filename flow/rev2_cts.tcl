# Designed clock tree of release 1.2
#
# Regions first: each clock gate is cloned per region, ungated sinks get a
# balance buffer in its place, and the tree builder builds the subtree below
# each clone and balance buffer. Subtrees are padded to one depth, the macro
# clock pins join at their best level, and the trunk from the clk pin is
# built last and padded until the regions' mean arrivals agree at SS. The
# leaves and their drivers are then sized towards the mean arrival, and the
# macro branches trimmed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rev2_regions.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/4_rev2_tree.log w]
proc note {text} {
  puts "TREE: $text"
  puts $::report $text
  flush $::report
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc place_at {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master_name name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $location
  return $inst
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[[$iterm getMTerm] getName] in {clk rclk wclk}}]
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Clock root
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
note "clk drives [llength [$root_net getITerms]] pins from [$root_net getName]"

# Macro clock pins
# They join the tree once the subtrees are built, each on a buffer of its own.
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
note "[llength $macro_pins] macro clock pins held back"

# Region roots
foreach {region box} $::puw_region_bounds {
  dict set region_nets $region [new_net clknet_region_$region]
}

# Clock gates cloned per region
set stage_master ICGx1_ASAP7_75t_L
set subtrees {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $root_net} continue
  set gated [[$inst findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend by_region [puw_region_of $x $y] $iterm
  }
  set home [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} -decreasing $by_region] 0]
  dict for {region sinks} $by_region {
    if {$region eq $home} {
      set gate $inst
      set net $gated
      $net rename clknet_gate_[$inst getId]_$region
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] clkgate_[$inst getId]_$region]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [new_net clknet_gate_[$inst getId]_$region]
      [$gate findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [dict get $region_nets $region]
    place_at $gate [centre $sinks]
    lappend subtrees [list $region $gate $net]
    note "[$inst getName]: [llength $sinks] sinks in $region on [$gate getName]"
  }
}

# Balance buffers for the ungated sinks
set ungated [dict create]
foreach iterm [$root_net getITerms] {
  if {![is_sink $iterm]} continue
  lassign [$iterm getAvgXY] found x y
  dict lappend ungated [puw_region_of $x $y] $iterm
}
set balance_master BUFx4_ASAP7_75t_L
dict for {region sinks} $ungated {
  set net [new_net clknet_ungated_$region]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [new_buffer $balance_master clkbuf_balance_$region [dict get $region_nets $region] $net [centre $sinks]]
  lappend subtrees [list $region $buffer $net]
  note "ungated: [llength $sinks] sinks in $region on [$buffer getName]"
}

# Region drivers, fed from the clock port until the trunk is built
dict for {region net} $region_nets {
  set loads [lmap iterm [$net getITerms] {set iterm}]
  new_buffer BUFx12_ASAP7_75t_L clkbuf_region_$region $root_net $net [centre $loads]
}
detailed_placement

# Subtrees
# Leaf clusters of up to 30 sinks within 25 um, against release 1.0's 20
# within 40 um: release 1.1 spent 4.861 mW of virus power in its clock
# network on 549 buffers, and the first designed tree 5.973 mW on 731
# (runs survey-1 and rev2-route-2), so the leaves are fewer and fuller.
set leaf_cluster 30
set tree_nets [lmap subtree $subtrees {[lindex $subtree 2] getName}]
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster \
  -sink_clustering_max_diameter 25 -balance_levels -obstruction_aware -apply_ndr none -dont_use_dummy_load
detailed_placement


set stage_ids [lmap subtree $subtrees {[lindex $subtree 1] getId}]

# Timing of the tree
# Arrivals are the slow corner's late ones, with placement parasitics.
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrivals {} {
  estimate_parasitics -placement
  set times [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} continue
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    dict set times $iterm $time
  }
  foreach iterm $::macro_pins {
    if {[$iterm getNet] eq "NULL"} continue
    set time [pin_arrival $iterm]
    if {[string is double -strict $time]} {
      dict set times $iterm $time
    }
  }
  return $times
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc is_tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match CLKBUF* $name]}]
}

# Sinks below a net, through tree buffers, each with its depth
proc sinks_below {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $iterm]} {
      lappend found [list $iterm $depth]
    } elseif {[is_tree_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Subtree delay: its sinks' mean arrival after the stage input
proc subtree_delays {times} {
  set delays {}
  foreach subtree $::subtrees {
    lassign $subtree region stage net
    set input [expr {[string match ICG* [[$stage getMaster] getName]] ? "CLK" : "A"}]
    set start [pin_arrival [$stage findITerm $input]]
    set values {}
    set depths {}
    foreach entry [sinks_below [[$stage findITerm [expr {$input eq "CLK" ? "GCLK" : "Y"}]] getNet]] {
      lassign $entry iterm depth
      if {[dict exists $times $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend values [dict get $times $iterm]
        lappend depths $depth
      }
    }
    lappend delays [list [expr {[mean $values] - $start}] [tcl::mathfunc::max {*}$depths] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
  }
  return $delays
}

proc report_subtrees {label} {
  set times [arrivals]
  set delays [subtree_delays $times]
  foreach subtree $::subtrees delay $delays {
    lassign $subtree region stage net
    note [format "%s: %-5s %-28s %5d sinks, %d levels, delay %.1f ps, spread %.1f ps" $label $region [$stage getName] \
      [lindex $delay 3] [lindex $delay 1] [lindex $delay 0] [lindex $delay 2]]
  }
  return $delays
}

proc stage_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst] || [$inst getId] in $::stage_ids} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Leaf nets
# A sink more than 20 um from its leaf buffer, or whose way there crosses a
# macro or the keep-out, moves to the nearest leaf of its own subtree that
# has neither fault and fewer than four sinks over the cluster size.
proc crosses {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $::puw_keepouts {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$low_x < $box_x1 && $high_x > $box_x0 && $low_y < $box_y1 && $high_y > $box_y0} {
      return 1
    }
  }
  return 0
}

proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
    foreach iterm [$net getITerms] {
      if {[is_sink $iterm]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

set limit [expr {20 * $units}]
set leaves [leaf_nets]
set leaf_stage [dict create]
set leaf_loads [dict create]
foreach net $leaves {
  dict set leaf_stage $net [stage_of $net]
  dict set leaf_loads $net [expr {[llength [$net getITerms]] - 1}]
}
# The builder also hangs the odd sink on a net that feeds tree buffers, a
# buffer delay early, so such a sink moves as well.
set feeds_tree [dict create]
foreach net $leaves {
  dict set feeds_tree $net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      dict set feeds_tree $net 1
    }
  }
}
set moved 0
set stranded [dict create]

# Moves a sink to the nearest other leaf of its stage, or marks it stranded
proc move_to_nearest_leaf {iterm net stage} {
  global leaves leaf_stage leaf_loads feeds_tree limit moved stranded
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach other $leaves {
    if {$other eq $net || [dict get $leaf_stage $other] ne $stage || [dict get $feeds_tree $other]} continue
    if {[dict get $leaf_loads $other] >= $::leaf_cluster + 4} continue
    lassign [[driver_of $other] getAvgXY] found other_x other_y
    set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$other_distance > $limit || [crosses $x $y $other_x $other_y]} continue
    if {$best eq "" || $other_distance < $best_distance} {
      set best $other
      set best_distance $other_distance
    }
  }
  if {$best eq ""} {
    dict lappend stranded $stage $iterm
    return
  }
  $iterm disconnect
  $iterm connect $best
  dict incr leaf_loads $best
  if {[dict exists $leaf_loads $net]} {
    dict incr leaf_loads $net -1
  }
  incr moved
}

foreach net $leaves {
  lassign [[driver_of $net] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![is_sink $iterm] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $limit && ![crosses $x $y $driver_x $driver_y] && ![dict get $feeds_tree $net]} continue
    move_to_nearest_leaf $iterm $net [dict get $leaf_stage $net]
  }
}

# The builder can also leave a sink on a subtree's own net, beside the
# buffers that it hung there or, for a gate clone with a sink or two in its
# region, with no buffer at all. The level rebuild below takes only leaf
# buffers, so such a sink joins a leaf of its subtree, or a leaf buffer of
# its own where the subtree has none.
set single_leaves 0
foreach subtree $subtrees {
  lassign $subtree region stage net
  if {$net in $leaves} continue
  set strays {}
  set feeds 0
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend strays $iterm
    } elseif {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      set feeds 1
    }
  }
  if {[llength $strays] == 0} continue
  if {$feeds} {
    foreach iterm $strays {
      move_to_nearest_leaf $iterm $net $stage
    }
    continue
  }
  set leaf [new_net clknet_leaf_single_$single_leaves]
  foreach iterm $strays {
    $iterm disconnect
    $iterm connect $leaf
  }
  new_buffer BUFx4_ASAP7_75t_L clkbuf_leaf_single_$single_leaves $net $leaf [centre $strays]
  lappend leaves $leaf
  dict set leaf_stage $leaf $stage
  dict set leaf_loads $leaf [llength $strays]
  dict set feeds_tree $leaf 0
  incr single_leaves
}
note "leaf nets: $single_leaves leaf buffers added on gate clones without one"
note "leaf nets: $moved sinks moved to a nearer leaf"

# Sinks with no leaf near enough
# They are gathered in groups of at most 20 um across, and each group gets a
# leaf buffer of its own at its centre, fed from the net above the nearest
# leaf of its subtree, so that it sits at the leaves' level.
set new_leaves 0
dict for {stage sinks} $stranded {
  while {[llength $sinks] > 0} {
    set seed [lindex $sinks 0]
    lassign [$seed getAvgXY] found seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit / 2 && [llength $group] < 20} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sinks $rest
    lassign [centre $group] x y
    set parent ""
    foreach net $leaves {
      if {[dict get $leaf_stage $net] ne $stage} continue
      set leaf_buffer [[driver_of $net] getInst]
      lassign [[$leaf_buffer findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$parent eq "" || $distance < $parent_distance} {
        set parent [[$leaf_buffer findITerm A] getNet]
        set parent_distance $distance
      }
    }
    if {$parent eq ""} continue
    set net [new_net clknet_leaf_extra_$new_leaves]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    new_buffer BUFx4_ASAP7_75t_L clkbuf_leaf_extra_$new_leaves $parent $net [list $x $y]
    lappend leaves $net
    dict set leaf_stage $net $stage
    dict set feeds_tree $net 0
    incr new_leaves
  }
}
note "leaf nets: $new_leaves leaf buffers added for sinks that no leaf reached"
detailed_placement

source [file join [file dirname [info script]] rev2_levels.tcl]

# Macro clock pins
# Each macro gets a buffer beside its clock pin or pin pair, fed by a small
# buffer beside a net of its region's ungated subtree, so that the tree net
# sees one small input and not the wire to the macro. The feed takes the
# level, on the way from the nearest leaf up to the region root, at which the
# pins' arrival comes nearest the mean arrival of the subtree's flip-flops.
set macro_branches {}
set index 0
foreach inst [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]] {
  set pins [lmap iterm $macro_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [centre $pins] pin_x pin_y
  set region [puw_region_of $pin_x $pin_y]
  set ungated_stage ""
  foreach subtree $subtrees {
    lassign $subtree subtree_region stage
    if {$subtree_region eq $region && ![string match ICG* [[$stage getMaster] getName]]} {
      set ungated_stage $stage
    }
  }
  set leaf ""
  foreach net $leaves {
    if {[dict get $leaf_stage $net] ne $ungated_stage} continue
    lassign [[driver_of $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  set levels {}
  set net $leaf
  while {$net ne "NULL" && $net ne ""} {
    lappend levels $net
    set driver [driver_of $net]
    set net [[[$driver getInst] findITerm A] getNet]
    if {[$driver getInst] eq $ungated_stage} {
      lappend levels $net
      break
    }
  }
  set macro_net [new_net clknet_macro_$index]
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  set feed_net [new_net clknet_macro_feed_$index]
  set macro_buffer [new_buffer BUFx12_ASAP7_75t_L clkbuf_macro_$index $feed_net $macro_net [list $pin_x $pin_y]]
  set buffer [new_buffer BUFx4_ASAP7_75t_L clkbuf_macro_feed_$index [lindex $levels 0] $feed_net [list $pin_x $pin_y]]
  lappend macro_branches [list $buffer $pins $levels $ungated_stage $macro_buffer]
  incr index
}

proc feed_from {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [[driver_of $net] getAvgXY] found x y
  place_at $buffer [list $x $y]
}

# Macro pins' arrival less the mean of their subtree's flip-flops
proc subtree_offset {times stage pins} {
  set flops {}
  foreach entry [sinks_below [[$stage findITerm Y] getNet]] {
    set iterm [lindex $entry 0]
    if {![[[$iterm getInst] getMaster] isBlock] && [dict exists $times $iterm]} {
      lappend flops [dict get $times $iterm]
    }
  }
  return [expr {[mean [lmap iterm $pins {dict get $times $iterm}]] - [mean $flops]}]
}

set choices [lrepeat [llength $macro_branches] {}]
for {set round 0} {$round < 8} {incr round} {
  foreach branch $macro_branches {
    lassign $branch buffer pins levels
    feed_from $buffer [lindex $levels [expr {min($round, [llength $levels] - 1)}]]
  }
  detailed_placement
  set times [arrivals]
  foreach branch $macro_branches position [lsearch -all [lrepeat [llength $macro_branches] x] x] {
    lassign $branch buffer pins levels stage
    if {$round >= [llength $levels]} continue
    set offset [subtree_offset $times $stage $pins]
    lset choices $position end+1 [list [expr {abs($offset)}] $round $offset]
  }
}
foreach branch $macro_branches choice $choices {
  lassign $branch buffer pins levels
  lassign [lindex [lsort -real -index 0 $choice] 0] distance round offset
  feed_from $buffer [lindex $levels $round]
  note [format "%s: fed %d levels above its leaf, %+.1f ps from its subtree's flip-flops" \
    [[[lindex $pins 0] getInst] getName] $round $offset]
}
detailed_placement

# Macro buffers sized to the remainder
# No macro buffer is weaker than BUFx4: a BUFx2 on u_bank_6's pins gave 80.6 ps
# of clock slew at TT once routed (run rev2-route-2). Later delay comes from
# buffers ahead of the macro buffer.
set macro_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 4} {incr round} {
  set times [arrivals]
  set changed 0
  foreach branch $macro_branches {
    lassign $branch feed pins levels stage buffer
    set offset [subtree_offset $times $stage $pins]
    if {abs($offset) < 4.0} continue
    set position [lsearch -exact $macro_masters [[$buffer getMaster] getName]]
    set next [expr {$position + ($offset > 0 ? 1 : -1)}]
    if {$next < 0 || $next >= [llength $macro_masters]} continue
    $buffer swapMaster [$db findMaster [lindex $macro_masters $next]]
    incr changed
  }
  note "macro buffer sizing round $round: $changed resized"
  if {$changed == 0} break
  detailed_placement
}

# Pad stages
# Every subtree first gets as many levels as the deepest one, by buffers
# between its stage and its tree. The pads are then sized, or one more is
# added, until each subtree's delay is within 3 ps of the deepest's.
set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc stage_output {stage} {
  return [$stage findITerm [expr {[string match ICG* [[$stage getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc insert_pad {stage master} {
  set output [stage_output $stage]
  set net [$output getNet]
  set index [llength [dict get $::pads [$stage getId]]]
  set name clkbuf_pad_[$stage getId]_$index
  set pad_net [new_net clknet_pad_[$stage getId]_$index]
  $output disconnect
  $output connect $pad_net
  lassign [$output getAvgXY] found x y
  dict lappend ::pads [$stage getId] [new_buffer $master $name $pad_net $net [list $x $y]]
}

# A pad ahead of a region driver, between the trunk and the driver's input,
# so that the driver itself keeps driving its region net
proc insert_pad_ahead {driver master} {
  set input [$driver findITerm A]
  set net [$input getNet]
  set index [llength [dict get $::pads [$driver getId]]]
  set pad_net [new_net clknet_pad_[$driver getId]_$index]
  $input disconnect
  $input connect $pad_net
  lassign [$input getAvgXY] found x y
  dict lappend ::pads [$driver getId] [new_buffer $master clkbuf_pad_[$driver getId]_$index $net $pad_net [list $x $y]]
}

proc resize {inst step} {
  set position [lsearch -exact $::pad_masters [[$inst getMaster] getName]]
  set next [expr {$position + $step}]
  if {$position < 0 || $next < 0 || $next >= [llength $::pad_masters]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $::pad_masters $next]]
  return 1
}

set pads [dict create]
foreach subtree $subtrees {
  dict set pads [[lindex $subtree 1] getId] {}
}
set delays [report_subtrees "subtrees as built"]
set deepest_levels [tcl::mathfunc::max {*}[lmap delay $delays {lindex $delay 1}]]
foreach subtree $subtrees delay $delays {
  for {set level [lindex $delay 1]} {$level < $deepest_levels} {incr level} {
    insert_pad [lindex $subtree 1] BUFx4_ASAP7_75t_L
  }
}
detailed_placement

set delays [report_subtrees "subtrees at $deepest_levels levels"]
set target [tcl::mathfunc::max {*}[lmap delay $delays {lindex $delay 0}]]
note [format "subtree delay target %.1f ps" $target]
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach subtree $subtrees delay $delays {
    set stage [lindex $subtree 1]
    set short [expr {$target - [lindex $delay 0]}]
    set last [lindex [dict get $pads [$stage getId]] end]
    if {$short > 26.0} {
      insert_pad $stage BUFx12_ASAP7_75t_L
      incr changed
    } elseif {$short > 3.0} {
      if {$last ne ""} {
        incr changed [resize $last -1]
      } else {
        incr changed [resize $stage -1]
      }
    } elseif {$short < -3.0 && $last ne ""} {
      incr changed [resize $last 1]
    }
  }
  if {$changed == 0} break
  detailed_placement
  set delays [report_subtrees "subtrees, sizing round $round"]
}



# Trunk
# From a buffer beside the clk pin to one at the middle of the region
# drivers, which drives them all. Each region's mean arrival at SS, macro
# pins included, is then padded up to the latest region's.
set pin_box [lindex [$clock_port getBPins] 0]
set pin_box [$pin_box getBBox]
set trunk_net [new_net clknet_trunk_0]
set pin_location [list [expr {[$pin_box xMax] + 2 * $units}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set region_drivers [lmap region [dict keys $region_nets] {$block findInst clkbuf_region_$region}]
foreach driver $region_drivers {
  [$driver findITerm A] disconnect
}
new_buffer BUFx12_ASAP7_75t_L clkbuf_trunk_0 $root_net $trunk_net $pin_location
set middle_net [new_net clknet_trunk_1]
set middle_location [centre [lmap driver $region_drivers {$driver findITerm A}]]
# A repeater half way: one BUFx12 over the 120 um from the pin gave 84 ps of
# slew at SS at the middle buffer's input (run rev2-try-10).
set repeater_net [new_net clknet_trunk_2]
new_buffer BUFx12_ASAP7_75t_L clkbuf_trunk_2 $trunk_net $repeater_net \
  [list [expr {([lindex $pin_location 0] + [lindex $middle_location 0]) / 2}] [expr {([lindex $pin_location 1] + [lindex $middle_location 1]) / 2}]]
new_buffer BUFx12_ASAP7_75t_L clkbuf_trunk_1 $repeater_net $middle_net $middle_location
foreach driver $region_drivers {
  [$driver findITerm A] connect $middle_net
  dict set pads [$driver getId] {}
}
detailed_placement

proc region_all_means {times} {
  set values [dict create]
  dict for {iterm time} $times {
    lassign [$iterm getAvgXY] found x y
    dict lappend values [puw_region_of $x $y] $time
  }
  set means [dict create]
  dict for {region list} $values {
    dict set means $region [mean $list]
  }
  return $means
}

set target ""
for {set round 0} {$round < 10} {incr round} {
  set times [arrivals]
  set means [region_all_means $times]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set all [dict values $times]
  note [format "trunk round %d: regions %s, all sinks %.1f to %.1f ps, target %.1f ps" $round \
    [join [lmap {region time} $means {format "%s %.1f" $region $time}] ", "] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]
  set changed 0
  foreach driver $region_drivers {
    set region [string range [$driver getName] [string length clkbuf_region_] end]
    set short [expr {$target - [dict get $means $region]}]
    set last [lindex [dict get $pads [$driver getId]] end]
    # The driver is never made weaker: a weakened west driver gave 74.6 ps of
    # clock slew at TT once routed (run rev2-route-2), so delay comes from
    # pads ahead of it.
    if {$short > 14.0 || ($short > 6.0 && $last eq "")} {
      insert_pad_ahead $driver [expr {$short > 22.0 ? "BUFx4_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
      incr changed
    } elseif {$short > 6.0} {
      incr changed [resize $last -1]
    } elseif {$short < -6.0} {
      if {$last ne ""} {
        incr changed [resize $last 1]
      } else {
        incr changed [resize $driver 1]
      }
    }
  }
  if {$changed == 0} break
  detailed_placement
}

# Subtrees trimmed with the trunk built
# Subtree delays were matched from each stage's input, but the region nets
# reach their stages at different times: in run rev2-try-12 the binner's
# leaves in the west region came about 20 ps after the mean and the
# gather's 20 ps before it. So each subtree's mean arrival is trimmed
# towards the mean of every flip-flop of the core clock: an early subtree
# by its pads sized down or one more pad, a late one by its pads sized up or
# its last pad taken out, and one with no pad by a stronger clock gate or
# balance buffer.
set stage_masters(ICG) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set stage_masters(BUF) $pad_masters

proc remove_pad {stage} {
  set stage_pads [dict get $::pads [$stage getId]]
  # The pad next to the stage goes, with the net between them, so that the
  # stage drives the net below the pad again and the names can be used anew
  set pad [lindex $stage_pads end]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  set output [stage_output $stage]
  odb::dbInst_destroy $pad
  $output disconnect
  $output connect $output_net
  odb::dbNet_destroy $input_net
  dict set ::pads [$stage getId] [lrange $stage_pads 0 end-1]
}

proc step_stage {stage step} {
  set kind [expr {[string match ICG* [[$stage getMaster] getName]] ? "ICG" : "BUF"}]
  set masters $::stage_masters($kind)
  set position [lsearch -exact $masters [[$stage getMaster] getName]]
  set next [expr {$position + $step}]
  if {$position < 0 || $next < 0 || $next >= [llength $masters]} {
    return 0
  }
  $stage swapMaster [[ord::get_db] findMaster [lindex $masters $next]]
  return 1
}

for {set round 0} {$round < 8} {incr round} {
  set times [arrivals]
  set flops [lmap {iterm time} $times {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $time}}]
  set target [mean $flops]
  set changed 0
  set subtree_means {}
  foreach subtree $subtrees {
    set stage [lindex $subtree 1]
    set values {}
    foreach entry [sinks_below [[stage_output $stage] getNet]] {
      set iterm [lindex $entry 0]
      if {![[[$iterm getInst] getMaster] isBlock] && [dict exists $times $iterm]} {
        lappend values [dict get $times $iterm]
      }
    }
    set short [expr {$target - [mean $values]}]
    lappend subtree_means [mean $values]
    set last [lindex [dict get $pads [$stage getId]] end]
    if {$short > 4.0} {
      if {$short > 14.0 || $last eq "" || ![resize $last -1]} {
        insert_pad $stage [expr {$short > 22.0 ? "BUFx4_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
      }
      incr changed
    } elseif {$short < -4.0} {
      if {$last ne ""} {
        if {$short < -14.0 || ![resize $last 1]} {
          remove_pad $stage
        }
        incr changed
      } else {
        incr changed [step_stage $stage 1]
      }
    }
  }
  note [format "subtree trim round %d: subtree means %.1f to %.1f ps, flip-flop mean %.1f ps, %d changed" $round \
    [tcl::mathfunc::min {*}$subtree_means] [tcl::mathfunc::max {*}$subtree_means] $target $changed]
  if {$changed == 0} break
  detailed_placement
}

size_to_mean 8

# Macro branches trimmed with the trunk built
# The pins are aimed 15 ps before the mean of every flip-flop of the core
# clock, which trims the hold buffers on macro inputs, whose Liberty hold is
# 50 ps at every corner (release 1.1's macro pins came 1.5 to 18.3 ps before
# its flip-flops' mean at SS). At global route an aim of 5 ps left 706 of
# them and 15 ps 504, against a bound of 521; functional ones rose from 389
# to 462 (macro outputs to flip-flops), setup went from +5.2 to +4.4 ps at
# SS, and skew stayed at 46 ps, since the macro pins stay inside the flops'
# spread (runs rev2-grt-10 and rev2-try-16). Levels of the ungated
# subtree lie 50 to 70 ps apart here, more than sizing can bridge, so a late
# branch first moves its feed up until it is early, then takes buffers ahead
# of its macro buffer while it is more than 18 ps early, and is then sized.
set macro_early 15.0
proc macro_offsets {} {
  set times [arrivals]
  set flops [lmap {iterm time} $times {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $time}}]
  set target [expr {[mean $flops] - $::macro_early}]
  set offsets {}
  foreach branch $::macro_branches {
    lassign $branch feed pins
    lappend offsets [expr {[mean [lmap iterm $pins {dict get $times $iterm}]] - $target}]
  }
  note "macro offsets from [format %.1f $target] ps: [join [lmap branch $::macro_branches offset $offsets {format "%s %+.1f" [[[lindex $branch 1 0] getInst] getName] $offset}] {, }]"
  return $offsets
}

set feed_levels [dict create]
foreach branch $macro_branches {
  lassign $branch feed pins levels
  dict set feed_levels $feed [lsearch -exact $levels [[$feed findITerm A] getNet]]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach branch $macro_branches offset [macro_offsets] {
    lassign $branch feed pins levels
    set level [dict get $feed_levels $feed]
    if {$offset > 3.0 && $level + 1 < [llength $levels]} {
      feed_from $feed [lindex $levels [incr level]]
      dict set feed_levels $feed $level
      incr changed
    }
  }
  if {$changed == 0} break
  detailed_placement
}

set macro_pads 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach branch $macro_branches offset [macro_offsets] {
    lassign $branch feed pins levels stage buffer
    if {$offset > -18.0} continue
    set input [$buffer findITerm A]
    set feed_net [$input getNet]
    set pad_net [new_net clknet_macro_pad_$macro_pads]
    $input disconnect
    $input connect $pad_net
    lassign [$input getAvgXY] found x y
    new_buffer BUFx4_ASAP7_75t_L clkbuf_macro_pad_$macro_pads $feed_net $pad_net [list $x $y]
    incr macro_pads
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
}

set best_sizes [dict create]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach branch $macro_branches offset [macro_offsets] {
    lassign $branch feed pins levels stage buffer
    if {![dict exists $best_sizes $buffer] || abs($offset) < [lindex [dict get $best_sizes $buffer] 0]} {
      dict set best_sizes $buffer [list [expr {abs($offset)}] [[$buffer getMaster] getName]]
    }
    if {abs($offset) < 3.0} continue
    set position [lsearch -exact $macro_masters [[$buffer getMaster] getName]]
    set next [expr {$position + ($offset > 0 ? 1 : -1)}]
    if {$next < 0 || $next >= [llength $macro_masters]} continue
    $buffer swapMaster [$db findMaster [lindex $macro_masters $next]]
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
}
dict for {buffer best} $best_sizes {
  $buffer swapMaster [$db findMaster [lindex $best 1]]
}
detailed_placement
macro_offsets

orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Scan chains follow the leaves
source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair with the tree built
set ::clock_tree_built 1
read_sdc $::env(PUW_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
close $report
