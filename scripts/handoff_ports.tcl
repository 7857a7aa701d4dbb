# Port slack of the hand-off views, one mode and corner

set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
puts "ports: $mode mode at $corner from $::env(PORTS_NETLIST), $::env(PORTS_SPEF) and $::env(PORTS_SDC)"

# Load one corner, the block flat with its parasitics
foreach library $::env(PORTS_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORTS_NETLIST)
link_design vanth_stb
read_spef $::env(PORTS_SPEF)

# Read the hand-off constraints and nothing else. A warning between these lines fails the check.
puts "ports: reading constraints"
read_sdc $::env(PORTS_SDC)
puts "ports: constraints read"
set_operating_conditions -analysis_type on_chip_variation

# Write the worst setup and hold slack of every port, none where no path is timed
set output [open $::env(PORTS_OUTPUT).new w]
foreach port [get_ports *] {
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    lappend slacks [expr {abs($slack) > 1e20 ? "none" : $slack}]
  }
  puts $output [join [list [get_full_name $port] [get_property $port direction] {*}$slacks] \t]
}
puts $output "done"
close $output
file rename -force $::env(PORTS_OUTPUT).new $::env(PORTS_OUTPUT)
puts "ports: wrote $::env(PORTS_OUTPUT)"
