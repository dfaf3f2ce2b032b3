# Timing of scan_en in a scan-shift SDC at one corner: for each clock, the
# number of flip-flops with a scan enable (SE) pin, all of which scan_en
# drives once the chains are stitched, how many of them have a setup and a
# hold check from scan_en, and the worst slack of each. It fails when one of
# them has no hold check from scan_en, or when a check misses.
#
# Environment: SURVEY_DB, SURVEY_SPEF, SURVEY_SDC (the mode's SDC), and
# SURVEY_CORNER (SS, TT or FF).

source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] survey_procs.tcl]

set corner [setting SURVEY_CORNER]
load_survey_design $corner
read_spef [input_file SURVEY_SPEF]

set port [get_ports scan_en]
set failed 0

foreach clock {clk reg_clk} {
  # Scan enables of the clock's flip-flops
  set enables {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $register]/SE]
    if {$pin ne ""} {
      lappend enables [get_full_name $pin]
    }
  }
  foreach check {setup hold} kind {max min} {
    # An endpoint can have a path in more than one group (its clock's and
    # the bounded crossings'), so flip-flops are counted once.
    set timed_ends [dict create]
    set worst ""
    set worst_end ""
    foreach path [find_timing_paths -from $port -to $clock -path_delay $kind \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[lsearch -exact $enables $end] >= 0} {
        dict set timed_ends $end 1
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    set timed [dict size $timed_ends]
    if {$worst eq ""} {
      puts "SURVEY scan_en $corner $check to $clock: none of [llength $enables] flip-flops timed"
    } else {
      puts [format "SURVEY scan_en %s %s to %s: %d of %d flip-flops timed, worst slack %.1f ps at %s" \
              $corner $check $clock $timed [llength $enables] $worst $worst_end]
    }
    if {$check eq "hold" && $timed < [llength $enables]} {
      puts "FAIL survey: scan_en at $corner: [expr {[llength $enables] - $timed}] $clock flip-flops have no hold check from scan_en"
      set failed 1
    }
    if {$worst ne "" && $worst < 0} {
      puts "FAIL survey: scan_en at $corner: $check to $clock misses by [format %.1f [expr {-$worst}]] ps"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
