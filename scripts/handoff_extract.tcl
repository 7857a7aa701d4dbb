# Vanth-STB hand-off parasitics

puts "handoff: parasitics of $::env(HANDOFF_DEF)"
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Take the kit's wire and via resistances, as sign-off's extraction does. With the flow's own parasitics
# the port slack of the 1.0 layout lay up to 11 ps away from sign-off's.
source $::env(HANDOFF_RC)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "handoff: [$layer getName] [$layer getResistance] ohm a cut"
  }
}

# Extract with the kit's rules, which serve every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUTPUT)
puts "handoff: wrote $::env(HANDOFF_OUTPUT)"
