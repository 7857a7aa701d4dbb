# Vanth-STB cell padding

# Pad every cell with four or more signal inputs by one site on each side. The legalizer keeps no
# padding between steps, so this runs ahead of each legalization.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 4} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site each side on [llength $padded] masters with four or more signal inputs"
