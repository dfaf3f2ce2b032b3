# Clock arrival at every flip-flop and macro clock pin, at one corner
#   SURVEY_DB=x.odb [SURVEY_SPEF=x.spef] SURVEY_SDC=constraints/func.sdc SURVEY_CORNER=SS SURVEY_OUT=build/survey \
#     openroad -no_init -exit scripts/clock_arrivals.tcl

source [file join [file dirname [info script]] asap7_views.tcl]

source [file join [file dirname [info script]] survey_procs.tcl]

set corner [setting SURVEY_CORNER]
if {$corner ni {SS TT FF}} {
  fail "SURVEY_CORNER is $corner, not SS, TT or FF"
}
set out [setting SURVEY_OUT]
file mkdir $out

# Design and constraints
# One corner per session, as in our skew check, so that no delay of another
# corner's Liberty is mixed in.
load_survey_design $corner

# Nominal arrivals, without the SDC's OCV derates, as in our skew check
unset_timing_derate

set block [ord::get_db_block]
set label [file tail $::env(SURVEY_DB)]

# Parasitics
# A routed database is timed with its extraction only, never with placement
# estimates.
source [file join [file dirname [info script]] survey_parasitics.tcl]
sta::find_timing

# Sinks
# all_registers finds each bank by its rclk pin but not by wclk, so every
# clock pin of a macro is added by hand.
set macro_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      lappend macro_sinks $pin
    }
  }
}
if {[llength $macro_sinks] == 0} {
  fail "no macro clock pin in $label"
}
set sinks [lsort -unique [concat [all_registers -clock_pins] $macro_sinks]]

# Unit: the first level of hierarchy in a name, where an escaped slash is
# part of the name
proc unit_of {name} {
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Arrivals of the rising edge
# Statistics use the late arrival. Skew is the latest late arrival less the
# earliest early one, as in our skew check.
set groups [dict create]
set domains [dict create]
set rows [open $out/sinks_$corner.tsv w]
puts $rows [join {pin clock group early_ps late_ps} \t]
foreach pin $sinks {
  set clocks [lmap each [get_property $pin clocks] {get_name $each}]
  if {[llength $clocks] == 0} continue
  set clock [lindex $clocks 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no arrival at [get_full_name $pin] at $corner"
  }
  set name [get_full_name $pin]
  set macro [expr {[lsearch -exact $macro_sinks $pin] >= 0}]
  set group [expr {$macro ? "macro $name" : "[unit_of $name]"}]
  dict lappend groups [list $clock $group] $late
  dict lappend domains $clock [list $early $late $name $macro]
  puts $rows [join [list $name $clock $group [format %.2f $early] [format %.2f $late]] \t]
}
close $rows
if {![dict exists $domains clk]} {
  fail "no sink of clk in $label"
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {sqrt($square / $count)}]
}

# Flop means of each domain, which the macro rows are set against
set flop_mean [dict create]
dict for {clock entries} $domains {
  set flops {}
  foreach entry $entries {
    if {![lindex $entry 3]} {
      lappend flops [lindex $entry 1]
    }
  }
  if {[llength $flops] > 0} {
    dict set flop_mean $clock [lindex [statistics $flops] 1]
  }
}

set report [open $out/arrivals_$corner.txt w]
puts $report "Clock arrival at $corner on $label with $parasitics, late rising edge, ps"
puts $report ""
puts $report [format "%-8s %-44s %6s %8s %8s %8s %6s %9s" clock group sinks mean min max "std" "to flops"]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
  lassign $key clock group
  lassign [statistics [dict get $groups $key]] count mean low high deviation
  set offset [expr {[string match "macro *" $group] && [dict exists $flop_mean $clock] ?
    [format %+9.1f [expr {$mean - [dict get $flop_mean $clock]}]] : ""}]
  puts $report [format "%-8s %-44s %6d %8.1f %8.1f %8.1f %6.1f %9s" $clock $group $count $mean $low $high $deviation $offset]
}
puts $report ""
puts $report [format "%-8s %6s %6s %8s %8s %8s %6s %8s  %s" clock sinks macros mean min max "std" skew "earliest, latest"]
dict for {clock entries} $domains {
  set earliest [lindex [lsort -real -index 0 $entries] 0]
  set latest [lindex [lsort -real -index 1 $entries] end]
  set macros [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  lassign [statistics [lmap entry $entries {lindex $entry 1}]] count mean low high deviation
  set skew [expr {[lindex $latest 1] - [lindex $earliest 0]}]
  puts $report [format "%-8s %6d %6d %8.1f %8.1f %8.1f %6.1f %8.1f  %s, %s" $clock $count $macros $mean $low $high \
    $deviation $skew [lindex $earliest 2] [lindex $latest 2]]
  puts [format "SURVEY arrival %s %s: %d sinks (%d macro pins), mean %.1f ps, min %.1f, max %.1f, std %.1f, skew %.1f ps" \
    $corner $clock $count $macros $mean $low $high $deviation $skew]
}
close $report
puts "SURVEY tables in $out: arrivals_$corner.txt, sinks_$corner.tsv"
