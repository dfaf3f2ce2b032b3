# Power by group for the workload and virus activity of scripts/power_ratio.sh
#   SURVEY_POWER=build/survey/power SURVEY_SDC=constraints/func.sdc SURVEY_OUT=build/survey \
#     sta -no_init -exit scripts/power_groups.tcl

source [file join [file dirname [info script]] asap7_views.tcl]

proc fail {message} {
  puts "FAIL survey: $message"
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}

proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# Inputs
# power_ratio.sh leaves its renamed netlist copy and both SAIF files in its
# output folder. The SAIF names match the copy, not the flow's netlist.
set folder [setting SURVEY_POWER]
set netlist [input_file $folder/netlist.v]
set saif(workload) [input_file $folder/workload.saif]
set saif(virus) [input_file $folder/virus.saif]
set sdc [input_file [setting SURVEY_SDC]]
set out [setting SURVEY_OUT]
file mkdir $out

# Design and constraints, as in power_ratio.tcl
if {[catch {liberty_files TT} libraries]} {
  fail $libraries
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $netlist
link_design puw_engine
read_sdc $sdc

# Power of each run
set groups {total sequential combinational clock macro pad}
set report [open $out/power_groups.txt w]
puts $report "Power by group at TT, activity from $folder, no parasitics, mW"
foreach run {workload virus} {
  read_saif -scope puw_engine_tb/dut $saif($run)

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "cannot read the activity annotation of $run"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$coverage < 95.0} {
    fail [format "%s: only %.1f%% of pins have activity from %s" $run $coverage $saif($run)]
  }

  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 4 * [llength $groups]} {
    fail "unexpected design_power result: $values"
  }
  foreach group $groups {
    set index [expr {4 * [lsearch $groups $group]}]
    set power($run,$group) [lmap value [lrange $values $index [expr {$index + 3}]] {expr {1e3 * $value}}]
  }

  puts $report ""
  puts $report [format "%s run, %.1f%% of pins annotated" $run $coverage]
  puts $report [format "%-24s %10s %10s %10s %10s %7s" group internal switching leakage total share]
  set total [lindex $power($run,total) 3]
  foreach {group name} {clock "clock network" sequential registers combinational combinational macro macros
                        pad pads total total} {
    lassign $power($run,$group) internal switching leakage sum
    puts $report [format "%-24s %10.3f %10.3f %10.3f %10.3f %6.1f%%" $name $internal $switching $leakage $sum \
      [expr {100.0 * $sum / $total}]]
  }
  set cells [expr {$total - [lindex $power($run,macro) 3] - [lindex $power($run,pad) 3]}]
  puts $report [format "%-24s %43.3f" "standard cells" $cells]
  puts $report ""
  sta::redirect_string_begin
  report_power -digits 6
  puts $report [sta::redirect_string_end]

  puts [format "SURVEY power %s at TT: clock network %.3f mW, registers %.3f, combinational %.3f, macros %.3f, total %.3f (standard cells %.3f)" \
    $run [lindex $power($run,clock) 3] [lindex $power($run,sequential) 3] [lindex $power($run,combinational) 3] \
    [lindex $power($run,macro) 3] $total $cells]
}
close $report
puts "SURVEY table in $out: power_groups.txt"
