# Vanth-STB placement picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VANTH_PLACE)/vanth_stb.def

# Draw cells, macros and the reserved M7 stripes without the supply straps
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(VANTH_PLACE)/vanth_stb_place.png
