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

# Centre the M7 straps on track 40 of each 64, clear of the reserved tracks 0 to 15
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set period [expr {double([lindex $tracks 64] - [lindex $tracks 0]) / $dbu}]
set m7_width 0.544
set m7_centre [expr {double([lindex $tracks 40]) / $dbu - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$period - $m7_width}] \
  -pitch [expr {2.0 * $period}] -offset $m7_centre

# Straps on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0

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
add_pdn_connect -grid macros -layers {M4 M5}
