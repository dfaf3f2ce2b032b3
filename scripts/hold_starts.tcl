# Where the functional hold buffers' paths start: for each functional buffer
# of the survey's hold_buffers.tsv, the startpoint of its worst endpoint's
# worst hold path at FF, counted by kind (input port by bus, flip-flop by
# unit, or untimed where the SDC's mode times no hold path to it)
#   SURVEY_DB=x.odb [SURVEY_SPEF=x.spef] SURVEY_SDC=constraints/func.sdc SURVEY_OUT=build/survey \
#     openroad -no_init -exit scripts/hold_starts.tcl
# Reads SURVEY_OUT/hold_buffers.tsv from scripts/clock_survey.tcl and writes
# SURVEY_OUT/hold_starts.tsv.

source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] survey_procs.tcl]

set out [setting SURVEY_OUT]
set table [file join $out hold_buffers.tsv]
if {![file readable $table]} {
  fail "cannot read $table (run the survey first)"
}

load_survey_design FF
set block [ord::get_db_block]
set label [file tail $::env(SURVEY_DB)]
source [file join [file dirname [info script]] survey_parasitics.tcl]

# Functional buffers and their worst endpoints
set input [open $table r]
set header [split [gets $input] \t]
set cause_column [lsearch -exact $header cause]
set endpoint_column [lsearch -exact $header worst_endpoint]
if {$cause_column < 0 || $endpoint_column < 0} {
  fail "$table has no cause or worst_endpoint column"
}
set buffers [dict create]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields $cause_column] ne "functional"} continue
  dict set buffers [lindex $fields 0] [lindex $fields $endpoint_column]
}
close $input
if {[dict size $buffers] == 0} {
  fail "$table lists no functional hold buffer"
}

# Start of each endpoint's worst hold path
set starts [dict create]
foreach endpoint [lsort -unique [dict values $buffers]] {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "endpoint $endpoint of $table is not in $label"
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    # A pin that the mode holds by case analysis, such as a scan enable in
    # func, has no hold path here; it is counted, not guessed.
    dict set starts $endpoint [list untimed "in [file tail $::env(SURVEY_SDC)]"]
    continue
  }
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  if {[get_property $start is_port]} {
    dict set starts $endpoint [list port [regsub {\[.*$} $name {}]]
  } else {
    # The unit is the instance's hierarchy, at most two levels deep
    set words [lrange [split [get_full_name [get_cells -of_objects $start]] /] 0 end-1]
    set unit [expr {[llength $words] == 0 ? "top" : [join [lrange $words 0 1] /]}]
    dict set starts $endpoint [list flip-flop $unit]
  }
}

set output [open [file join $out hold_starts.tsv] w]
puts $output "buffer\tendpoint\tstart_kind\tstart"
set counts [dict create]
dict for {buffer endpoint} $buffers {
  lassign [dict get $starts $endpoint] kind start
  puts $output "$buffer\t$endpoint\t$kind\t$start"
  dict incr counts $kind
  dict incr counts "$kind $start"
}
close $output
set ports [expr {[dict exists $counts port] ? [dict get $counts port] : 0}]
puts "SURVEY functional hold buffers by start of the worst hold path at FF: [dict size $buffers], $ports from input ports"
foreach key [lsort [dict keys $counts]] {
  if {[llength $key] == 2} {
    puts "SURVEY   [lindex $key 0] [lindex $key 1]: [dict get $counts $key]"
  }
}
