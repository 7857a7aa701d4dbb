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

# Straps on M8 and M9, which carry no signals. Each net's M8 straps lie straight over its M6 straps
# on the macros, so that the macros' current climbs from M6 to M8 at once. With M8 at 10 um a net it
# ran up to 5 um along the thin M7 straps first. The 6 um pitch packs M8 as close as its 1 um spacing
# for wide metal allows, and the macro rows must lie on multiples of it. M9 keeps the pins at 10 um.
set m8_pitch 6.0
set macro_m6_offset 0.5
set macro_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_y [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}
set macro_y [lsort -real $macro_y]

# Check the macro rows against the M8 pitch
foreach y $macro_y {
  if {abs(fmod($y - [lindex $macro_y 0] + 0.0005, $m8_pitch)) > 0.001} {
    error "macro at y = $y um is off the $m8_pitch um pitch of the M8 straps"
  }
}

set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_offset [expr {fmod([lindex $macro_y 0] + $macro_m6_offset - $core_y, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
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
# Cut the core straps only within half the rows' halo of a macro. At the full halo, a VSS strap that
# touched it was cut along the whole macro column, and the rows beside it ran on 5.4 um of M1 and M2
# rail to the next strap.
set halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]

# Feed each macro's 7.5 mW (Liberty's 5 mW and the 2.5 mW counted on top) through dense M5 straps
# and M6 straps under the M8 straps. With the core's straps alone, the current of a macro crowded
# into one M5 strap and dropped 4.6%.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing [expr {$m8_pitch / 2 - 0.288}] \
  -pitch $m8_pitch -offset $macro_m6_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
