# Vanth-STB layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VANTH_FINAL)/vanth_stb.def

# Draw cells, macros and signal wires without the supply straps and fill
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(VANTH_FINAL)/vanth_stb.png
