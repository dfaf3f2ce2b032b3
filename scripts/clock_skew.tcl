# Skew and insertion delay of the core clock at one corner
#   SKEW_DB=build/puw_engine/cts.odb SKEW_SDC=constraints/func.sdc \
#     [SKEW_CORNER=TT SKEW_SPEF=x.spef SKEW_LABEL=routed_tt] openroad -exit -no_init scripts/clock_skew.tcl
#   Without SKEW_SPEF, SKEW_WIRES=global estimates from a global route of the
#   database and SKEW_WIRES=placement (the default) from placement.

source [file join [file dirname [info script]] asap7_views.tcl]

set limit_ps 80.0
set target_ps 50.0
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
set corner [expr {[info exists ::env(SKEW_CORNER)] && $::env(SKEW_CORNER) ne "" ? $::env(SKEW_CORNER) : "SS"}]
set label [expr {[info exists ::env(SKEW_LABEL)] && $::env(SKEW_LABEL) ne "" ? "_$::env(SKEW_LABEL)" : ""}]
set check "clock_skew$label"

# Design and constraints
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db [require_file SKEW_DB]
set ::clock_tree_built 1
read_sdc [require_file SKEW_SDC]
set_propagated_clock [all_clocks]

# The figure is the spread of nominal arrivals, so the SDC's OCV derates are
# taken off. Timing checks elsewhere keep them.
unset_timing_derate

# Parasitics
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef [require_file SKEW_SPEF]
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform_dir
  }
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  # SKEW_WIRES=global routes the database globally, with the flow's layers
  # and clock rule, and estimates from those routes; else from placement.
  if {[info exists ::env(SKEW_WIRES)] && $::env(SKEW_WIRES) eq "global"} {
    source [file join [file dirname [info script]] .. flow route_pre.tcl]
    global_route
    estimate_parasitics -global_routing
  } elseif {[info exists ::env(SKEW_WIRES)] && $::env(SKEW_WIRES) ne "" && $::env(SKEW_WIRES) ne "placement"} {
    error "SKEW_WIRES is $::env(SKEW_WIRES), not global or placement"
  } else {
    estimate_parasitics -placement
  }
}
sta::find_timing

# Sinks
# all_registers finds each bank by its rclk pin but not by wclk, so every
# clock pin of a macro is added by hand.
set clock [get_clocks $clock_name]
if {$clock eq ""} {
  error "no clock $clock_name in $::env(SKEW_SDC)"
}
set macro_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      lappend macro_sinks $pin
    }
  }
}
set sinks [lsort -unique [concat [all_registers -clock_pins] $macro_sinks]]

# Arrivals of the rising edge
# Early arrivals come from the min analysis and late ones from the max
# analysis, as in report_clock_latency, so slew spread counts toward skew.
set count 0
set macro_count 0
set earliest ""
set latest ""
set total 0.0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap each $clocks {get_name $each}] $clock_name] < 0} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival at [get_full_name $pin]"
  }
  if {[lsearch -exact $macro_sinks $pin] >= 0} {
    incr macro_count
  }
  incr count
  set total [expr {$total + $late}]
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
}
if {$count == 0} {
  error "no sink of $clock_name"
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "$check: $clock_name at $corner reaches $count sinks, $macro_count of them on macros"
puts [format "%s: earliest %.1f ps at %s" $check {*}$earliest]
puts [format "%s: latest %.1f ps at %s" $check {*}$latest]
puts [format "%s: mean late insertion delay %.1f ps" $check [expr {$total / $count}]]
puts [format "FIGURE clock_insertion%s_ps %.1f" $label [lindex $latest 0]]
puts [format "FIGURE clock_skew%s_ps %.1f" $label $skew]
if {$skew > $limit_ps} {
  puts [format "FAIL %s: %.1f ps is above %.0f ps" $check $skew $limit_ps]
  exit 1
}
if {$skew > $target_ps} {
  puts [format "%s: %.1f ps is over the design target of %.0f ps" $check $skew $target_ps]
}
puts [format "PASS %s: %.1f ps is within %.0f ps" $check $skew $limit_ps]
