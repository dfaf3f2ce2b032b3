# Procedures shared by the ECO sessions (flow/eco_leaves.tcl, flow/eco.tcl)

# True for a cell that drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
