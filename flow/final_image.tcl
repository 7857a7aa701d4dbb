# Vanth-STB layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VANTH_FINAL)/vanth_stb.def

# Draw cells, macros and signal wires without the supply straps and fill
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(VANTH_FINAL)/vanth_stb.png

# Draw the layout again with each spare cluster marked by a box on M9, which carries no signal. The
# boxes stay in this session and never reach the layout.
set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x1 y1 x2 y2
    set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  dict set clusters $cluster $area
}
set margin [expr {[$block getDbUnitsPerMicron] * 1}]
set wire [odb::dbSWire_create [odb::dbNet_create $block cluster_marks] ROUTED]
set layer [[ord::get_db_tech] findLayer M9]
dict for {cluster area} $clusters {
  lassign $area x1 y1 x2 y2
  odb::dbSBox_create $wire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
    [expr {$y2 + $margin}] STRIPE
}
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(VANTH_FINAL)/vanth_stb_spares.png
puts "final image: [dict size $clusters] spare clusters marked"
