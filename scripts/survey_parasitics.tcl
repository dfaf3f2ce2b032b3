# Parasitics of a surveyed database: its extraction when routed, else placement estimates

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SURVEY_SPEF)] && $::env(SURVEY_SPEF) ne ""} {
  read_spef [input_file SURVEY_SPEF]
  set parasitics "extracted parasitics"

  # An output that drives nothing has no parasitics, so only a driver with
  # loads counts as missing. A SPEF of another database misses thousands.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name] || $missing >= 100} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL"} continue
    if {[llength [get_pins -of_objects [$pin net] -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "[expr {$missing >= 100 ? "100 or more" : $missing}] nets with loads of $label have no parasitics in $::env(SURVEY_SPEF)"
  }
} elseif {$routed} {
  fail "$label is routed, but SURVEY_SPEF is not set"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform_dir
  }
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
