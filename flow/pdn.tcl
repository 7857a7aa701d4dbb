# Vanth-STB power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6; M6 is kept sparse, because it is the only layer that crosses the macros east to west
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Put a VDD strap on track 28 and a VSS strap on track 52 of each 64, clear of the reserved tracks
# 0 to 15, so that both nets cross every macro on M7. Each is about half as wide as one strap a period
# would be, which leaves the signals as many M7 tracks.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set period [expr {double([lindex $tracks 64] - [lindex $tracks 0]) / $dbu}]
set m7_width 0.288
set m7_first [expr {double([lindex $tracks 28]) / $dbu - $core_x}]
set m7_gap [expr {double([lindex $tracks 52] - [lindex $tracks 28]) / $dbu - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $period -offset $m7_first

# Straps on M8 and M9, which carry no signals, at 10 um a net. At 20 um the macros' current ran
# far along M7 and M8 to the nearest M9 pin.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0

# Vias; the cut pitches above M6 keep the cuts at the kit's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to the M5 straps above them
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]

# Feed each macro's 2.5 mW through dense M5 straps and doubled M6 straps over it. With the core's
# straps alone, the current of a macro crowded into one M5 strap and dropped 4.6%.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
