# Pin placement of a finished database as place_pin commands, for
# flow/rev2_pins.tcl (make rev2-pins)
#   REV2_PINS_DB=6_final.odb REV2_PINS_OUT=pins.tcl openroad -exit scripts/rev2_pins.tcl

foreach variable {REV2_PINS_DB REV2_PINS_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "rev2_pins: $variable is not set"
  }
}
read_db $::env(REV2_PINS_DB)
# Supply pins come with the power grid, after the floorplan sources this
# file, so only signal pins are written.
set supplies {}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    incr ports
  }
}
file mkdir [file dirname $::env(REV2_PINS_OUT)]
set work $::env(REV2_PINS_OUT).all
write_pin_placement $work
set count 0
set source [open $work]
set output [open $::env(REV2_PINS_OUT) w]
while {[gets $source line] >= 0} {
  if {[regexp {^place_pin -pin_name (\S+)} $line -> name]} {
    if {$name in $supplies} continue
    incr count
  }
  puts $output $line
}
close $source
close $output
if {$count != $ports} {
  error "rev2_pins: $count pins written for $ports signal ports"
}
puts "rev2_pins: $count signal pins written to $::env(REV2_PINS_OUT), supplies [join $supplies { }] left out"
