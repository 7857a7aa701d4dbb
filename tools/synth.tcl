# Vanth-STB synthesis

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# Read the slow corner: LVT first, which sets the units, then SLVT, then the macro
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Read the layout views for wire and pin estimates
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Bar what the kit's flow setup bars, the scan flops, and the plain flops other than DFFHQNx1. DFFHQx4 has no
# scan twin, and one flop kind lets the scan swap after the floorplan turn every flop into an SDFHx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQNx2* DFFLQNx3* DFFLQx4*}

# Keep every register under its RTL name and polarity, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_thread_count $::env(SYNTH_THREADS)

# Read the RTL and the functional constraints
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach {name value} $::env(SYNTH_PARAMETERS) {
        read_rtl -parameter $name=$value
    }
}
read_rtl -top vanth_stb $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Synthesize
puts "synth: mapping"
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/vanth_stb.v

# Count cells
set counts [dict create cells 0 logic_cells 0 flops 0 clock_gates 0 macros 0 buffers 0 ties 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match *_SL $master]} { dict incr counts slvt }
    if {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
    } elseif {[regexp {^TIE} $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { dict incr counts flops }
    if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
    if {$master eq "fakeregfile_64x64"} { dict incr counts macros }
}
set report [open $out_dir/cell_count.txt w]
dict for {name value} $counts {
    puts $report [format "%-12s %d" $name $value]
}
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
puts "synth: [dict get $counts cells] cells, [dict get $counts logic_cells] logic cells, [dict get $counts flops] flops"
