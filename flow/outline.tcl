# Vanth-STB outline

set utilization 0.46
set aspect 1.3
set margin 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the netlist, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set master $twin
      incr scan_flops
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep an outline frozen in the settings; otherwise solve the core for the die's aspect ratio, from
# (w + 2m) * aspect = h + 2m and w * h = area, and snap it to whole sites and rows
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(DIE_AREA) - - die_width die_height
  lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  puts "outline: frozen by the settings"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set b [expr {2.0 * $margin * ($aspect - 1.0)}]
  set core_width [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2.0 * $margin}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

puts [format "outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2" \
  $cell_area $scan_flops $macro_area]
puts [format "outline: die %.3f x %.3f um (%.0f um2, aspect %.3f), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}] \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
