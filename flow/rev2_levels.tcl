# Upper levels of each subtree, rebuilt, and leaf buffers sized to arrival
#
# Sourced by flow/rev2_cts.tcl once the leaf nets are final. It uses that
# script's procedures (driver_of, is_sink, is_tree_buffer, new_net,
# new_buffer, centre, arrivals, pin_arrival, mean, note) and its list of
# subtrees.
#
# The tree builder hung 9 to 20 leaf buffers on each net of the array's
# ungated subtree, one of them 191 um long once routed, whose wire delay was
# 50 ps routed against 23 ps estimated (run rev2-route-2). Every level above
# the leaves is therefore built again: each subtree's leaf buffers are split
# in halves across the longer side of their box, as often as needed, so
# that no net above the leaves drives more than four buffers, every leaf
# lies at the same depth below its stage, and each new buffer stands at the
# centre of the leaves it serves.

set level_fanout 4

# Leaf buffers below a net, and the buffers and dummy loads between
proc subtree_parts {net} {
  set leaves {}
  set between {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $iterm]} {
      error "levels: sink [$inst getName] hangs on [$net getName] above the leaves"
    }
    set output [$inst findITerm Y]
    if {![is_tree_buffer $inst] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      # dummy load of the tree builder
      lappend between $inst
      continue
    }
    set below [$output getNet]
    set sinks 0
    set buffers 0
    set dummies {}
    foreach load [$below getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set load_output [$load_inst findITerm Y]
      if {[is_sink $load]} {
        incr sinks
      } elseif {[is_tree_buffer $load_inst] && $load_output ne "NULL" && [$load_output getNet] ne "NULL"} {
        incr buffers
      } else {
        lappend dummies $load_inst
      }
    }
    lappend between {*}$dummies
    if {$sinks > 0 && $buffers > 0} {
      error "levels: [$below getName] drives both sinks and buffers"
    }
    if {$sinks > 0} {
      lappend leaves $inst
    } else {
      lappend between $inst
      lassign [subtree_parts $below] more_leaves more_between
      lappend leaves {*}$more_leaves
      lappend between {*}$more_between
    }
  }
  return [list $leaves $between]
}

# Items are {inst x y}; split into count groups across the longer side
proc split_groups {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Buffers at level `level` (1 drives leaves) under parent_net, serving items
proc build_level {items level parent_net prefix} {
  if {$level == 0} {
    foreach item $items {
      set input [[lindex $item 0] findITerm A]
      $input disconnect
      $input connect $parent_net
    }
    return 0
  }
  set capacity [expr {$::level_fanout ** $level}]
  set count [expr {int(ceil(double([llength $items]) / $capacity))}]
  set master [expr {$level == 1 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
  set added 0
  set index 0
  foreach group [split_groups $items $count] {
    set name ${prefix}_$index
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set location [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
    set net [new_net clknet_$name]
    new_buffer $master clkbuf_$name $parent_net $net $location
    incr added
    incr added [build_level $group [expr {$level - 1}] $net $name]
    incr index
  }
  return $added
}

set rebuilt_buffers 0
set removed_buffers 0
foreach subtree $subtrees {
  lassign $subtree region stage net
  lassign [subtree_parts $net] leaf_buffers between
  if {[llength $leaf_buffers] == 0} {
    error "levels: no leaf buffer below [$stage getName]"
  }
  foreach inst $leaf_buffers {
    [$inst findITerm A] disconnect
  }
  foreach inst $between {
    foreach iterm [$inst getITerms] {
      set wire [$iterm getNet]
      if {$wire ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $wire
      }
    }
    odb::dbInst_destroy $inst
    incr removed_buffers
  }
  set items [lmap inst $leaf_buffers {
    lassign [[$inst findITerm A] getAvgXY] found x y
    list $inst $x $y
  }]
  set levels 0
  while {$level_fanout ** $levels < [llength $items]} {
    incr levels
  }
  set added [build_level $items $levels $net lvl_[$stage getId]]
  incr rebuilt_buffers $added
  note "levels: [$stage getName]: [llength $leaf_buffers] leaf buffers under $levels new levels ($added buffers), [llength $between] builder cells removed"
}
note "levels: $removed_buffers builder cells removed, $rebuilt_buffers buffers built"
detailed_placement

# The leaf nets and their stages, found again for the macro branches
set leaves [leaf_nets]
set leaf_stage [dict create]
foreach net $leaves {
  dict set leaf_stage $net [stage_of $net]
}

# Leaf buffers and the buffers above them, sized to arrival
# Leaves of one subtree stand at one depth, but their loads differ (2 to 34
# sinks) and so do the wires above them. Once the trunk is built, each
# buffer that drives leaves, and then each leaf buffer, is sized one step a
# round towards the mean arrival of every flip-flop of the core clock: the
# drivers within BUFx4 to BUFx24, the leaves within BUFx2 to BUFx16f, where
# a step that would take a leaf's sinks' slew above 45 ps at the slow
# corner is undone. The sizes of the round with the narrowest spread of
# flip-flop arrivals are kept.
set leaf_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set parent_masters {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaf_slew_limit 45.0

proc leaf_sinks {leaf} {
  return [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[is_sink $iterm] ? $iterm : [continue]}}]
}

proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [leaf_sinks $leaf] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_to_mean {rounds} {
  set db [ord::get_db]
  # Leaves, and the level-1 buffers that drive them
  set leaf_list {}
  set parents [dict create]
  foreach subtree $::subtrees {
    foreach leaf [lindex [subtree_parts [lindex $subtree 2]] 0] {
      lappend leaf_list $leaf
      set driver [driver_of [[$leaf findITerm A] getNet]]
      if {$driver eq ""} continue
      set parent [$driver getInst]
      if {[$parent getId] in $::stage_ids || [string match clkbuf_lvl_* [$parent getName]] == 0} continue
      dict lappend parents $parent $leaf
    }
  }
  # Leaves of four sinks or fewer that come more than 15 ps early take a
  # BUFx2 ahead of them: at BUFx2 such a leaf was still 25 ps early (run
  # rev2-try-12).
  set times [arrivals]
  set target [mean [lmap {iterm time} $times {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $time}}]]
  set leaf_pads 0
  foreach leaf $leaf_list {
    set sinks [leaf_sinks $leaf]
    set values [lmap iterm $sinks {expr {[dict exists $times $iterm] ? [dict get $times $iterm] : [continue]}}]
    if {[llength $sinks] > 4 || [mean $values] - $target > -15.0} continue
    set input [$leaf findITerm A]
    set net [$input getNet]
    set pad_net [new_net clknet_leafpad_$leaf_pads]
    $input disconnect
    $input connect $pad_net
    lassign [$input getAvgXY] found x y
    new_buffer BUFx2_ASAP7_75t_L clkbuf_leafpad_$leaf_pads $net $pad_net [list $x $y]
    $leaf swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
    incr leaf_pads
  }
  note "sizing: $leaf_pads early leaves of four sinks or fewer take a BUFx2 ahead"
  detailed_placement

  set best {}
  set best_spread ""
  for {set round 0} {$round < $rounds} {incr round} {
    set times [arrivals]
    set flops [lmap {iterm time} $times {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $time}}]
    set target [mean $flops]
    set offsets [dict create]
    foreach leaf $leaf_list {
      set values [lmap iterm [leaf_sinks $leaf] {expr {[dict exists $times $iterm] ? [dict get $times $iterm] : [continue]}}]
      dict set offsets $leaf [expr {[mean $values] - $target}]
    }
    dict for {parent children} $parents {
      dict set offsets $parent [mean [lmap leaf $children {dict get $offsets $leaf}]]
    }
    set leaf_offsets [lmap leaf $leaf_list {expr {abs([dict get $offsets $leaf])}}]
    set spread [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set best_round $round
      set best [lmap inst [dict keys $offsets] {list $inst [[$inst getMaster] getName]}]
    }
    # Even rounds size the leaves' drivers, odd rounds the leaves
    set kind [expr {$round % 2 == 0 ? "drivers" : "leaves"}]
    set steps {}
    foreach inst [expr {$kind eq "drivers" ? [dict keys $parents] : $leaf_list}] {
      set offset [dict get $offsets $inst]
      if {abs($offset) < 4.0} continue
      set masters [expr {$kind eq "drivers" ? $::parent_masters : $::leaf_masters}]
      set position [lsearch -exact $masters [[$inst getMaster] getName]]
      set next [expr {$position + ($offset > 0 ? 1 : -1)}]
      if {$position < 0 || $next < 0 || $next >= [llength $masters]} continue
      lappend steps [list $inst [lindex $masters $position] [lindex $masters $next]]
    }
    note [format "sizing round %d: flip-flops %.1f ps wide at SS, leaves off the mean by %.1f ps on average, %.1f at most; %d %s to resize" \
      $round $spread [mean $leaf_offsets] [tcl::mathfunc::max {*}$leaf_offsets] [llength $steps] $kind]
    if {$round == $rounds - 1} break
    foreach step $steps {
      lassign $step inst from to
      $inst swapMaster [$db findMaster $to]
    }
    if {$kind eq "leaves"} {
      estimate_parasitics -placement
      set undone 0
      foreach step $steps {
        lassign $step inst from to
        if {[leaf_slew $inst] > $::leaf_slew_limit} {
          $inst swapMaster [$db findMaster $from]
          incr undone
        }
      }
      note "sizing round $round: $undone steps undone for slew"
    }
  }
  foreach kept $best {
    lassign $kept inst master
    $inst swapMaster [$db findMaster $master]
  }
  note [format "sizing: sizes of round %d kept, flip-flops %.1f ps wide" $best_round $best_spread]
  detailed_placement
}
