# Clock regions of release 1.2, found from the macros and the keep-out
#
# west   the bank band and the frontend, up to the banks' east edge
# array  the MAC array north and south of the weight memory, as one region
# east   the strip east of the weight memory, with the output logic
# south  the register file and BIST strip, below the top of the south banks
#        and west of the weight memory
#
# Sets ::puw_region_bounds (name, then x0 y0 x1 y1 in database units) and
# ::puw_keepouts (boxes of macros and placement blockages).

set block [ord::get_db_block]
set core [$block getCoreArea]

set banks {}
set weights ""
set ::puw_keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend ::puw_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  switch -glob [$master getName] {
    fakeregfile_128x64 { lappend banks $box }
    fakeram7_* { set weights $box }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::puw_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $banks] != 8 || $weights eq ""} {
  error "clock regions: expected eight banks and the weight memory"
}

# Band edges
set band_east 0
set south_top 0
foreach box $banks {
  set band_east [expr {max($band_east, [$box xMax])}]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}

set ::puw_region_bounds [list \
  west  [list [$core xMin] [$core yMin] $band_east [$core yMax]] \
  south [list $band_east [$core yMin] [$weights xMin] $south_top] \
  array [list $band_east $south_top [$weights xMax] [$core yMax]] \
  east  [list [$weights xMax] [$core yMin] [$core xMax] [$core yMax]]]

# The array also takes the rows beside and below the weight memory
proc puw_region_of {x y} {
  foreach {name box} $::puw_region_bounds {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return array
}

set units [$block getDbUnitsPerMicron]
foreach {name box} $::puw_region_bounds {
  puts [format "Clock region %-5s %7.2f %7.2f %7.2f %7.2f um" $name {*}[lmap value $box {expr {double($value) / $units}}]]
}
