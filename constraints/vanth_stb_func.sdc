# Vanth-STB functional mode

# Clocks. The core clock's period in ps is VANTH_CORE_PERIOD_PS, which the sign-off configuration and the
# Makefile set: 1000 for the 1.0 GHz grade, 1111 for the 900 MHz grade. clk_cfg runs at half its rate.
if {![info exists ::env(VANTH_CORE_PERIOD_PS)] || ![string is double -strict $::env(VANTH_CORE_PERIOD_PS)]} {
    error "vanth_stb_func.sdc: VANTH_CORE_PERIOD_PS is not set to a period in ps"
}
set core_period $::env(VANTH_CORE_PERIOD_PS)
set cfg_period [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
# clk_cfg is clk_core divided by two outside the block, with aligned rising edges, so the two clocks
# are timed together and have no clock groups.
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Limit the slew at every pin of the clock trees, at every corner
set_max_transition 60 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold shift off: scan_en drives the scan muxes and the clock-gate test pins.
set_case_analysis 0 [get_ports scan_en]
# Let the resets through: scan_mode holds both synchronized resets inactive.
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Widen the macro's own derate to 10%, because it has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

proc input_budget {clock delay ports} {
    set_input_delay {*}$clock -max $delay $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock delay ports} {
    set_output_delay {*}$clock -max $delay $ports
    set_output_delay {*}$clock -min 0 $ports
}

# Store port
input_budget $core_clock 450 [get_ports {st_valid st_addr* st_be* st_data* st_tag st_tag_only st_flush}]
output_budget $core_clock 450 [get_ports {st_ready st_empty}]

# Load pipes
input_budget $core_clock 555 [get_ports {ld0_* ld1_*}]

# Forwarded data
output_budget $core_clock 500 [get_ports {fw0_* fw1_*}]

# Line drain
input_budget $core_clock 500 [get_ports dr_ready]
output_budget $core_clock 445 [get_ports {dr_valid dr_addr* dr_data* dr_be*}]

# Tag drain
input_budget $core_clock 500 [get_ports tg_ready]
output_budget $core_clock 390 [get_ports {tg_valid tg_addr* tg_tags* tg_mask*}]

# Configuration port
input_budget $cfg_clock 1000 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
output_budget $cfg_clock 1000 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# Test port
input_budget $core_clock [expr {0.4 * $core_period}] [get_ports {scan_en scan_mode scan_in*}]
output_budget $core_clock [expr {0.4 * $core_period}] [get_ports scan_out*]

# Resets
input_budget $core_clock [expr {0.4 * $core_period}] [get_ports rst_core_n]
input_budget $cfg_clock [expr {0.4 * $cfg_period}] [get_ports rst_cfg_n]
# Bound rst_core_n to the synchronizer's clears within one period, 40% of it outside. The reset is asserted
# asynchronously, so this bound stands in for its recovery check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# Drop the removal and hold checks of rst_core_n, because the synchronizer releases the reset on its own edge.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_cfg_n in the same way, within one period of its own domain.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
# Drop the removal and hold checks of rst_cfg_n, because the synchronizer releases the reset on its own edge.
set_false_path -hold -from [get_ports rst_cfg_n]
