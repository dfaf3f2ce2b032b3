# Pins kept from another level (POST_IO_PLACEMENT_TCL, with PUW_PINS)
#
# ORFS writes the pin placer's result before this hook runs, so the pins are
# moved to the given places and the database is written again under the same
# name, for the global placement that follows.

source $::env(PUW_PINS)
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced] > 0} {
  error "pins_keep: [llength $unplaced] pins not placed: [lrange $unplaced 0 9]"
}
puts "pins_keep: pins of $::env(PUW_PINS) placed"
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
