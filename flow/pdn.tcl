# Power grid

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 and M7 take the widest straps of the kit's width tables (0.544 um). At
# the worst bump offset, M8 and M9 carry most of the drop (run ir-grid-1: a
# tenth of their resistance takes 13 and 11 mV off 21.7 mV), and they are at
# the widest and densest that the rules allow, so M7 runs parallel to M9 at
# 80% cover and M6 parallel to M8. Global route filled M7 with signals to 2%
# and M6 to 12% (run whole-1); M7 keeps its tracks over the macros.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 1.35 -offset 1.0

# Bump feed
# M8 and M9 are at their widest (2 um: the technology LEF's maximum on M8 and
# the design rules' M9.W.5 on M9), and straps with edges over 1 um long need
# 1 um of spacing (M8.S.8, M9.S.8), so each rail covers a third of both
# layers. Every 16 um bump landing then covers two or three M9 straps of its
# rail wherever the bump array falls. The M9 pattern starts at the core's
# west edge, so a bump centred on the die's edge still lands on both rails.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen spaces V6 and V8 cuts closer than the deck allows (V6 needs 45 nm
# between cuts), so both via arrays get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# A macro draws far more current per area than the logic around it, so each
# macro gets a grid of its own, four times as dense as the core's on M5. Its
# M5 straps cross the macro's M4 supply stripes. M6 is the only layer on which
# signals can cross a bank row from east to west, so it keeps 0.288 um straps
# and eight tracks in every 1.35 um: with 0.544 um straps there, the router
# was left with 92 violations over the banks after 15 passes, signals run on
# M4 through the macros among them (run grid-2). M7 keeps a gap of 0.6 um
# between pairs for signals that cross the macros.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [lsort -unique $macro_masters] -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch 1.8 -offset 0.5

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}
