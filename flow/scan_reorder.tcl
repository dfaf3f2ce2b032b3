# Scan chain reorder after the clock tree
#
# Flops on one clock leaf net follow each other on a chain, so that those
# shift paths see no clock skew. Chains keep their ports, port buffers,
# clock domain and length.
#
# SDFHx1 has only QN, so the polarity in which a flop holds its scan bit
# follows its position on the chain and changes here. Shift patterns must be
# made from the netlist written after this step.

set block [ord::get_db_block]

proc scan_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A chain from its scan-in buffer to its scan-out buffer. Each link runs from
# the scan-in buffer or a flop's QN, through any buffers and inverters, to the
# next SI pin or to the scan-out buffer.
proc scan_chain {block index} {
  set port [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head_buffer ""
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} {
      set head_buffer [$iterm getInst]
    }
  }
  if {$head_buffer eq "" || [llength [$port getITerms]] != 1} {
    error "scan_in\[$index\] does not drive exactly one buffer"
  }
  set head [$head_buffer findITerm Y]

  set port [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {$tail eq "" || $tail eq "NULL"} {
    error "scan_out\[$index\] is not driven by a buffer"
  }

  set flops {}
  set links {}
  set driver $head
  while {1} {
    set targets {}
    set frontier [list [list [$driver getNet] {} [list [$driver getNet]]]]
    set seen [dict create]
    while {[llength $frontier]} {
      set frontier [lassign $frontier item]
      lassign $item net buffers nets
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getId] == [$tail getId]} {
          lappend targets [list $iterm $buffers $nets]
        } elseif {$pin eq "SI" && [string match SDFH* $master]} {
          lappend targets [list $iterm $buffers $nets]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend frontier [list $output [concat $buffers [list $inst]] [concat $nets [list $output]]]
          }
        }
      }
    }
    if {[llength $targets] != 1} {
      error "scan chain $index, stage [llength $flops]: [llength $targets] next stages from [[$driver getInst] getName]"
    }
    lassign [lindex $targets 0] target buffers nets
    lappend links [list $driver $target $buffers $nets]
    if {[$target getId] == [$tail getId]} break
    set flop [$target getInst]
    if {[lsearch -exact $flops $flop] >= 0} {
      error "scan chain $index loops at [$flop getName]"
    }
    lappend flops $flop
    set driver [$flop findITerm QN]
  }
  return [list $head $tail $flops $links]
}

# Clock root port of a leaf net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Links on one leaf net, HPWL of the nets that carry the chain, and the
# length of the links from pin to pin
proc scan_figures {flops links} {
  set shared 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
    if {[[[lindex $flops $i] findITerm CLK] getNet] eq $previous} {
      incr shared
    }
  }
  set nets [dict create]
  set length 0
  foreach link $links {
    lassign $link driver target buffers path
    foreach net $path {
      dict set nets [$net getId] $net
    }
    incr length [scan_distance [scan_pin_location $driver] [scan_pin_location $target]]
  }
  set hpwl 0
  foreach net [dict values $nets] {
    set box [$net getTermBBox]
    incr hpwl [expr {[$box dx] + [$box dy]}]
  }
  return [list $shared $hpwl $length]
}

# Open path through points from start to end: nearest neighbour first, then
# 2-opt with both ends held
proc scan_walk {points start end} {
  set left {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lappend left $i
  }
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $left]} {incr k} {
      set distance [scan_distance $here [lindex $points [lindex $left $k]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lappend order [lindex $left $best]
    set here [lindex $points [lindex $left $best]]
    set left [lreplace $left $best $best]
  }

  set ids [concat -1 $order -1]
  set path [list $start]
  foreach i $order {
    lappend path [lindex $points $i]
  }
  lappend path $end
  set last [expr {[llength $path] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
        set before [expr {[scan_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]] \
          + [scan_distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
        set after [expr {[scan_distance [lindex $path [expr {$i - 1}]] [lindex $path $j]] \
          + [scan_distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
        if {$after < $before} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set ids [lreplace $ids $i $j {*}[lreverse [lrange $ids $i $j]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $ids 1 end-1]
}

# Chains as stitched
set chain_count 16
set chains {}
set roots [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [scan_chain $block $index] head tail flops links
  set domain ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $roots [$leaf getName]]} {
      dict set roots [$leaf getName] [scan_clock_root $leaf]
    }
    set root [dict get $roots [$leaf getName]]
    if {$root eq "" || ($domain ne "" && $root ne $domain)} {
      error "scan chain $index: [$flop getName] is clocked from '$root', not from '$domain'"
    }
    set domain $root
  }

  # Chain ends
  # The links from the scan-in buffer and to the scan-out buffer keep their
  # repair buffers, because a port can sit across the core from its chain.
  # The new first flop takes the net that fed the old one, and the new last
  # flop drives the part of the old last link that carries only the scan path.
  # Otherwise the last flop drives the whole port wire itself, which a flop on
  # the accumulator path can't afford.
  set entry [lindex [lindex $links 0] 3 end]
  set exit [lindex [lindex $links end] 1]
  set last_buffers [lindex [lindex $links end] 2]
  while {[llength $last_buffers]} {
    set output [[[lindex $last_buffers end] findITerm Y] getNet]
    if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} break
    set exit [[lindex $last_buffers end] findITerm A]
    set last_buffers [lrange $last_buffers 0 end-1]
  }
  set entry_driver ""
  foreach iterm [$entry getITerms] {
    if {[$iterm isOutputSignal]} {
      set entry_driver $iterm
    }
  }

  set inner_buffers {}
  foreach link [lrange $links 1 end-1] {
    lappend inner_buffers [lindex $link 2]
  }
  lappend inner_buffers $last_buffers

  lappend chains [dict create entry $entry entry_driver $entry_driver exit $exit buffers $inner_buffers \
    flops $flops links $links domain $domain \
    before [scan_figures $flops $links] leaves_before [llength [lsort -unique [lmap flop $flops {
      [[$flop findITerm CLK] getNet] getName}]]]]
}

# Members by clock domain
# A leaf net reaches across the columns that the stitch cut, so the flops of
# each domain are dealt out again by leaf net. Leaf nets are taken in order of
# their centre's x and the domain's chains, west to east, are filled to their
# old lengths, so only the net at each cut is shared by two chains.
set domains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  dict lappend domains [dict get [lindex $chains $index] domain] $index
}
dict for {domain members} $domains {
  set columns {}
  set groups [dict create]
  foreach index $members {
    set sum_x 0
    foreach flop [dict get [lindex $chains $index] flops] {
      lassign [scan_pin_location [$flop findITerm SI]] x y
      incr sum_x $x
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $x]
    }
    lappend columns [list $index [expr {$sum_x / [llength [dict get [lindex $chains $index] flops]]}]]
  }
  set centres {}
  dict for {leaf entries} $groups {
    set sum_x 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $entries]}]]
  }
  set pool {}
  foreach centre [lsort -integer -index 1 $centres] {
    foreach entry [lsort -integer -index 1 [dict get $groups [lindex $centre 0]]] {
      lappend pool [lindex $entry 0]
    }
  }
  set first 0
  foreach column [lsort -integer -index 1 $columns] {
    set index [lindex $column 0]
    set count [llength [dict get [lindex $chains $index] flops]]
    lset chains $index [dict replace [lindex $chains $index] members \
      [lrange $pool $first [expr {$first + $count - 1}]]]
    incr first $count
  }
}

# New order of each chain
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set groups [dict create]
  foreach flop [dict get $chain members] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  foreach members [dict values $groups] {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [scan_pin_location [$flop findITerm SI]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Group order from the scan-in end to the scan-out end
  set start [scan_pin_location [dict get $chain entry_driver]]
  set end [scan_pin_location [dict get $chain exit]]
  set group_order [scan_walk $centres $start $end]

  # Flop order inside each group
  # A group is entered at the flop nearest the last one placed on the chain
  # and left at the flop nearest the next group's centre.
  set order {}
  set here $start
  for {set k 0} {$k < [llength $group_order]} {incr k} {
    set members [lindex [dict values $groups] [lindex $group_order $k]]
    set next [expr {$k + 1 < [llength $group_order] ? [lindex $centres [lindex $group_order [expr {$k + 1}]]] : $end}]
    set points {}
    foreach flop $members {
      lappend points [scan_pin_location [$flop findITerm SI]]
    }
    set entry_index 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[scan_distance $here [lindex $points $i]] < [scan_distance $here [lindex $points $entry_index]]} {
        set entry_index $i
      }
    }
    set exit_index ""
    for {set i 0} {$i < [llength $points]} {incr i} {
      if {$i == $entry_index} continue
      if {$exit_index eq "" || [scan_distance $next [lindex $points $i]] < [scan_distance $next [lindex $points $exit_index]]} {
        set exit_index $i
      }
    }
    lappend order [lindex $members $entry_index]
    if {$exit_index ne ""} {
      set inner {}
      set inner_points {}
      for {set i 0} {$i < [llength $points]} {incr i} {
        if {$i != $entry_index && $i != $exit_index} {
          lappend inner [lindex $members $i]
          lappend inner_points [lindex $points $i]
        }
      }
      foreach i [scan_walk $inner_points [lindex $points $entry_index] [lindex $points $exit_index]] {
        lappend order [lindex $inner $i]
      }
      lappend order [lindex $members $exit_index]
    }
    set here [scan_pin_location [[lindex $order end] findITerm SI]]
  }
  lset chains $index [dict replace $chain order $order]
}

# Restitch
# Every chain is restitched before any old link is taken apart, because a
# flop that changed chains still drives its old successor until then.
foreach chain $chains {
  set previous [dict get $chain entry]
  foreach flop [dict get $chain order] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [dict get $chain exit] disconnect
  [dict get $chain exit] connect $previous
}

# Old link buffers
# A buffer or inverter of an old link between two flops that now drives
# nothing, such as a hold buffer, is removed. A scan-only inverter goes with
# it, so a chain's parity may change.
set removed [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  dict set removed $index 0
  foreach buffers [dict get [lindex $chains $index] buffers] {
    foreach inst [lreverse $buffers] {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] || [$output isDoNotTouch]} break
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict incr removed $index
    }
  }
}

# Check by tracing again
set units [$block getDbUnitsPerMicron]
set totals [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  lassign [scan_chain $block $index] head tail traced links
  if {$traced ne [dict get $chain order]} {
    error "scan chain $index traces to [llength $traced] flops after the reorder, not the\
      [llength [dict get $chain order]] placed"
  }
  lassign [dict get $chain before] shared_before hpwl_before length_before
  lassign [scan_figures $traced $links] shared_after hpwl_after length_after
  set leaves_after [llength [lsort -unique [lmap flop $traced {[[$flop findITerm CLK] getNet] getName}]]]
  puts [format "Scan reorder: chain %2d (%s), %4d -> %4d flops, %3d -> %3d leaf nets, links on one leaf %4d -> %4d,\
    SI HPWL %7.1f -> %7.1f um, link length %7.1f -> %7.1f um, %3d link buffers removed" \
    $index [dict get $chain domain] [llength [dict get $chain flops]] [llength $traced] \
    [dict get $chain leaves_before] $leaves_after $shared_before $shared_after \
    [expr {double($hpwl_before) / $units}] [expr {double($hpwl_after) / $units}] \
    [expr {double($length_before) / $units}] [expr {double($length_after) / $units}] [dict get $removed $index]]
  foreach {key value} [list flops [llength $traced] leaves_before [dict get $chain leaves_before] \
      leaves_after $leaves_after shared_before $shared_before shared_after $shared_after \
      hpwl_before $hpwl_before hpwl_after $hpwl_after length_before $length_before \
      length_after $length_after removed [dict get $removed $index]] {
    dict incr totals $key $value
  }
}
puts [format "Scan reorder: %d flops, %d -> %d chain leaf groups, links on one leaf %d -> %d of %d,\
  SI HPWL %.1f -> %.1f um, link length %.1f -> %.1f um, %d link buffers removed" \
  [dict get $totals flops] [dict get $totals leaves_before] [dict get $totals leaves_after] \
  [dict get $totals shared_before] [dict get $totals shared_after] [expr {[dict get $totals flops] - $chain_count}] \
  [expr {double([dict get $totals hpwl_before]) / $units}] [expr {double([dict get $totals hpwl_after]) / $units}] \
  [expr {double([dict get $totals length_before]) / $units}] [expr {double([dict get $totals length_after]) / $units}] \
  [dict get $totals removed]]
