# Spare connection database and parasitics

foreach lef $::env(SPARE_DB_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DB_DEF)
set block [ord::get_db_block]
set out $::env(SPARE_DB_OUT)

proc stop {message} {
  puts "spare database: FAIL  $message"
  exit 1
}

proc lines_of {path} {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  return [split $text "\n"]
}

# Check every net's wiring for opens, rings and overlaps. A net that lost a pin keeps the wire that
# reached it, so its dead ends are expected; its joins were checked by shape before.
set lost [dict create]
foreach name [lines_of $::env(SPARE_DB_LOST)] {
  dict set lost $name 1
}
tee -quiet -variable wiring {check_wiring -verbose}
if {![regexp {check_wiring: (\d+) faults} $wiring -> faults]} {
  stop "check_wiring gave no count"
}
set expected 0
set listed 0
foreach line [split $wiring "\n"] {
  if {![regexp {^(\w+) (\S+) (\S+) \(} $line -> kind name layer]} {
    continue
  }
  incr listed
  if {$kind eq "DeadEnd" && [dict exists $lost $name]} {
    incr expected
  } else {
    puts "spare database: $line"
  }
}
if {$listed != $faults} {
  stop "check_wiring counted $faults faults and listed $listed"
}
if {$faults > $expected} {
  stop "[expr {$faults - $expected}] wiring faults"
}
puts "spare database: wiring whole, $expected dead ends on the [dict size $lost] nets that lost pins"

# Check the rules around each net's changes
set drc_report $::env(SPARE_DB_REPORTS)/spare_route_final_drc.rpt
set boxes [lines_of $::env(SPARE_DB_REGION)]
if {[llength $boxes] == 0} {
  stop "no change region in $::env(SPARE_DB_REGION)"
}
set violations 0
foreach box $boxes {
  drt::check_drc -output_file $drc_report.part -box $box
  set handle [open $drc_report.part]
  set found [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$found > 0} {
    file copy -force $drc_report.part $drc_report.[incr violations]
  }
}
file delete $drc_report.part
if {$violations > 0} {
  stop "rule violations around the changes in $violations boxes, see $drc_report.*"
}
puts "spare database: no rule violation in the [llength $boxes] boxes around the changes"

# Extract with the flow's layer values, and write the database, netlist and parasitics
source $::env(SPARE_DB_WIRE_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPARE_DB_RCX_RULES)
write_spef $out/vanth_stb.spef
write_db $out/vanth_stb.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/vanth_stb.v
