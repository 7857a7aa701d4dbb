# Clock classes of a layout in the flow's own procedures

foreach lef $::env(PROBE_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_DEF)
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]
source $::env(VANTH_ROOT)/flow/clock_classes.tcl

# Stop as the flow does on a trunk that drives clock pins
lassign [stop_on_mixed_clock_nets "probe"] trunks leaves
puts "probe: [llength $trunks] trunk nets, [llength $leaves] leaf nets, none of the trunks drives a clock pin"
