# Vanth-STB placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Write the placed layout
write_def $::env(VANTH_PLACE)/vanth_stb.def
write_verilog $::env(VANTH_PLACE)/vanth_stb.v

# Report timing at the slow corner
set report $::env(VANTH_PLACE)/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place report: worst setup slack (slow corner binds) and total negative slack, in ps"
report_worst_slack -max
report_tns -max

# Count the threshold flavours of the standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place report: %d core cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# Stop on a supply pin that no net reaches
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "place report: [llength $floating] supply pins are not connected, first [lrange $floating 0 4]"
}
puts "place report: every supply pin is connected"
