# Vanth-STB scan shift mode

# Clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
# The test controller drives both clock pins at 10 ns with aligned edges, so the two clocks are timed
# together and have no clock groups.
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Limit the slew at every pin of the clock trees, at every corner
set_max_transition 60 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: scan_en selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold both synchronized resets inactive while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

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

# Budgets from the mean clock arrival, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]
set budget [expr {0.4 * $shift_period}]

proc input_budget {clock delay ports} {
    set_input_delay {*}$clock -max $delay $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock delay ports} {
    set_output_delay {*}$clock -max $delay $ports
    set_output_delay {*}$clock -min 0 $ports
}

# Test port
input_budget $core_clock $budget [get_ports {scan_en scan_mode scan_in*}]
output_budget $core_clock $budget [get_ports scan_out*]

# Store port and load pipes
input_budget $core_clock $budget [get_ports {st_valid st_addr* st_be* st_data* st_tag st_tag_only st_flush}]
output_budget $core_clock $budget [get_ports {st_ready st_empty}]
input_budget $core_clock $budget [get_ports {ld0_* ld1_*}]

# Forwarded data and drains
output_budget $core_clock $budget [get_ports {fw0_* fw1_*}]
input_budget $core_clock $budget [get_ports {dr_ready tg_ready}]
output_budget $core_clock $budget [get_ports {dr_valid dr_addr* dr_data* dr_be* tg_valid tg_addr* tg_tags* tg_mask*}]

# Configuration port
input_budget $cfg_clock $budget [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
output_budget $cfg_clock $budget [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# Resets
input_budget $core_clock $budget [get_ports rst_core_n]
input_budget $cfg_clock $budget [get_ports rst_cfg_n]
# Bound rst_core_n to the synchronizer's clears within one period, 40% of it outside. The reset is asserted
# asynchronously, so this bound stands in for its recovery check.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_core_n]
# Drop the removal and hold checks of rst_core_n, because the synchronizer releases the reset on its own edge.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_cfg_n in the same way.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_cfg_n]
# Drop the removal and hold checks of rst_cfg_n, because the synchronizer releases the reset on its own edge.
set_false_path -hold -from [get_ports rst_cfg_n]
