# Vanth-STB floorplan

set band_x 0.56
set channel 15.0
set halo $::env(MACRO_ROWS_HALO_X)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Read the start layout
set start [open $::env(VANTH_START_DEF)]
set start_text [read $start]
close $start

# Find the macros, in bank order
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
if {[dict size $macros] != 8} {
  error "floorplan: expected eight macros, found [dict size $macros]"
}
set names [lsort -dictionary [dict keys $macros]]
set master [[dict get $macros [lindex $names 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Stack the macros on the M4 track pitch, so that every macro keeps its pins on tracks. Two halos
# separate neighbours, because obstructions that nearly abut break the M4 spacing rule, and the gap
# then carries east-west routes between them.
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set stack_pitch [expr {ceil(($macro_height + 2.0 * $halo) / $m4_pitch) * $m4_pitch}]
set column_height [expr {3 * $stack_pitch + $macro_height}]
set base_y [expr {floor(($core_y + ($core_height - $column_height) / 2.0) / $m4_pitch) * $m4_pitch}]

# Place the west column mirrored and the east column upright, pins facing the channel
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set west_x [expr {$core_x + round($band_x * $core_width / $site_width) * $site_width}]
set east_x [expr {$west_x + round(($macro_width + $channel) / $site_width) * $site_width}]
set index 0
foreach name $names {
  set bank [expr {$index / 2}]
  set slot [expr {($bank % 2) * 2 + $index % 2}]
  if {$bank < 2} {
    set x $west_x
    set orient MY
  } else {
    set x $east_x
    set orient R0
  }
  set y [expr {$base_y + $slot * $stack_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [dict get $macros $name]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %-40s %s at %.3f %.3f" $bank $name $orient $x $y]
  incr index
}

# Keep cells off the macro edges
set halo_dbu [expr {round($halo * $dbu)}]
dict for {name inst} $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Hold the macros to the start layout
set start_macros [regexp -all -inline {\n\s*- (\S+) \S+ \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)} $start_text]
if {[llength $start_macros] != 40} {
  error "floorplan: expected eight macros in $::env(VANTH_START_DEF)"
}
foreach {- name x y orient} $start_macros {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    error "floorplan: start macro $name is not in the netlist"
  }
  set orient [dict get {N R0 FN MY S R180 FS MX} $orient]
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    error "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient], start layout has $x $y $orient"
  }
}
puts "floorplan: eight macros where the start layout has them"

# Place the pins where the start layout has them, so that the block drops in for the one it replaces.
# Supply pins come from the power grid. The pins are fixed, because pin placement after the global
# placement would move them otherwise.
if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $start_text -> pin_section]} {
  error "floorplan: no pin section in $::env(VANTH_START_DEF)"
}
set pin_pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N}
set placed 0
foreach statement [split $pin_section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> port] || [string match "*+ SPECIAL*" $statement]} {
    continue
  }
  if {![regexp $pin_pattern $statement -> layer x1 y1 x2 y2 x y]} {
    error "floorplan: unread pin $port in $::env(VANTH_START_DEF)"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "floorplan: start pin $port is no port of the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
    [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin in the start layout"
  }
}
puts "floorplan: $placed pins placed from $::env(VANTH_START_DEF)"

# Reserve 16 of every 64 M7 tracks, counted from the block origin, for the core's own routes
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set stripes 0
for {set first 0} {$first < [llength $tracks]} {incr first 64} {
  set last [expr {min($first + 15, [llength $tracks] - 1)}]
  set x1 [expr {max([$die xMin], [lindex $tracks $first] - $half_width)}]
  set x2 [expr {min([$die xMax], [lindex $tracks $last] + $half_width)}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
  incr stripes
}
puts "floorplan: $stripes reserved M7 stripes of 16 tracks"
