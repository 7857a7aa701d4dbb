include = "signoff/vanth_stb.limits.toml"
design = "design.json"
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
# The core clock's period, in ps for the functional constraints and in ns for the power workload: 1000
# and 1.0 for release 4.0's 1.0 GHz grade. "-D core_period_ps=1111 -D core_period_ns=1.111" times the
# same layout at 900 MHz.
core_period_ps = "1000"
core_period_ns = "1.0"

[files]
synth = "build/synth/vanth_stb.v"
def = "build/final/vanth_stb.def"
gds = "build/final/vanth_stb.gds"

# Every release drops in for 1.1: same outline, core, pins and pin order, held against 1.1's final layout
[frozen]
start = "flow/vanth_stb_start.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/vanth_stb_func.sdc"]
vars = { VANTH_CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/vanth_stb_shift.sdc"]

# Run the power workload at the period of the constraints
[power]
workload = "test=workload +period_ns=$core_period_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer of the configuration domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops of clk_core and clk_cfg in one chain"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word aligned and no register has a bit above 15, so these bits and strobes carry nothing"

# Release 4.0 goals (Vanth-STB plan, section Release 4.0): clk_core at 1.0 GHz, workload power at TT at
# most 50.0 mW at that period, as sign-off counts it
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "power_mw"
max = 50.0

# Cell area at most release 3.0's 8,832.6 um2 and 5%, spares included (same section)
[[goal]]
figure = "cell_area_um2"
max = 9274.2

# Own checks, each on a damaged copy of the built layout
[[fault]]
name = "rules_clock_trunk_on_m4"
build = "python3 tests/faults/clock_trunk_on_m4.py"
command = "make rules-report"
says = "VIOLATION  clock trunk layers"
needs = ["build/final/vanth_stb.def"]

[[fault]]
name = "rules_wire_in_m7_stripe"
build = "python3 tests/faults/m7_stripe_wire.py"
command = "make rules-report"
says = "VIOLATION  reserved stripes"
needs = ["build/final/vanth_stb.def"]

[[fault]]
name = "rules_padding_closed"
build = "python3 tests/faults/padding_removed.py"
command = "make rules-report"
says = "VIOLATION  padding"
needs = ["build/final/vanth_stb.def"]

[[fault]]
name = "scan_chain_link_broken"
build = "python3 tests/faults/scan_link_broken.py"
command = "make scan-shift"
says = "branches or ends after"
needs = ["build/final/vanth_stb.def"]

[[fault]]
name = "scan_enable_held_low"
build = "python3 tests/faults/scan_enable_cut.py"
command = "make scan-shift"
says = "7 of 8 chains passed"
needs = ["build/final/vanth_stb.def"]

[[fault]]
name = "four_state_control_unknown"
build = "python3 tests/faults/control_output_unknown.py"
command = "make four-state"
says = "FAIL  st_empty unknown"
needs = ["build/synth/vanth_stb.v", "build/final/vanth_stb.def"]

[[fault]]
name = "figures_port_on_east_edge"
build = "python3 tests/faults/port_wrong_edge.py"
command = "make design-figures"
says = "FAIL  pin edge store"
needs = ["build/final/vanth_stb.def", "build/synth/vanth_stb.v", "build/flow/results/asap7/vanth_stb/base/6_final.spef"]

[[fault]]
name = "figures_outline_aspect"
build = "python3 tests/faults/outline_aspect.py"
command = "make design-figures"
says = "FAIL  outline aspect"
needs = ["build/final/vanth_stb.def", "build/synth/vanth_stb.v", "build/flow/results/asap7/vanth_stb/base/6_final.spef"]

[[fault]]
name = "figures_spare_removed"
build = "python3 tests/faults/spare_removed.py --kind ao21"
command = "make design-figures"
says = "FAIL  spare ao21:"
needs = ["build/final/vanth_stb.def", "build/synth/vanth_stb.v", "build/flow/results/asap7/vanth_stb/base/6_final.spef"]

[[fault]]
name = "figures_spare_on_logic"
build = "python3 tests/faults/spare_on_logic.py --pin input"
command = "make design-figures"
says = "FAIL  spare connections:"
needs = ["build/final/vanth_stb.def", "build/synth/vanth_stb.v", "build/flow/results/asap7/vanth_stb/base/6_final.spef"]

[[fault]]
name = "figures_supply_strap_moved"
build = "python3 tests/faults/supply_strap_shifted.py --def build/final/vanth_stb.def --net VDD"
command = "make design-figures"
says = "FAIL  supply pins VDD"
needs = ["build/final/vanth_stb.def", "build/synth/vanth_stb.v", "build/flow/results/asap7/vanth_stb/base/6_final.spef"]

[[fault]]
name = "clock_layers_trunk_on_m4"
build = "python3 tests/faults/clock_trunk_on_m4.py"
command = "make check-clock-layers"
says = "FAIL  trunk nets"
needs = ["build/final/vanth_stb.def"]

[[fault]]
name = "floorplan_macro_off_column"
build = "python3 tests/faults/macro_off_column.py"
command = "make check-floorplan"
says = "FAIL  macro column"
needs = ["build/place/vanth_stb.def"]

[[fault]]
name = "clock_report_slew_over_limit"
patch = "tests/faults/clock_slew_limit.patch"
command = "make clock-report"
says = "clock pins over 20.0 ps"
needs = ["build/flow/results/asap7/vanth_stb/base/6_final.odb", "build/flow/results/asap7/vanth_stb/base/6_final.spef", "build/flow/results/asap7/vanth_stb/base/6_final.v"]

[[fault]]
name = "lef_pin_dropped"
build = "python3 tests/faults/drop_lef_pin.py build/handoff/vanth_stb.lef dr_ready"
command = "make check-views"
says = "DEF ports without a LEF pin (1): dr_ready"
needs = ["build/final/vanth_stb.def", "build/handoff/vanth_stb.gds", "build/handoff/vanth_stb.lef", "build/handoff/vanth_stb.v", "build/handoff/vanth_stb.spef", "build/handoff/vanth_stb_func_ss.sdc", "build/handoff/vanth_stb_func_tt.sdc", "build/handoff/vanth_stb_func_ff.sdc", "build/handoff/vanth_stb_shift_ss.sdc", "build/handoff/vanth_stb_shift_tt.sdc", "build/handoff/vanth_stb_shift_ff.sdc", "build/handoff/vanth_stb_rules.txt", "build/handoff/vanth_stb_spares.csv", "build/handoff/vanth_stb_func_ss.lib", "build/handoff/vanth_stb_func_tt.lib", "build/handoff/vanth_stb_func_ff.lib", "build/handoff/vanth_stb_shift_ss.lib", "build/handoff/vanth_stb_shift_tt.lib", "build/handoff/vanth_stb_shift_ff.lib", "build/signoff/handoff/report.json"]

[[fault]]
name = "model_clock_limit_dropped"
build = "python3 tests/faults/library_clock_transition.py build/handoff/vanth_stb_func_ss.lib clk_core 319.28699"
command = "make check-views"
says = "func:ss: clk_core has max_transition 319.287, not the SDC's clock-path limit 60"
needs = ["build/final/vanth_stb.def", "build/handoff/vanth_stb.gds", "build/handoff/vanth_stb.lef", "build/handoff/vanth_stb.v", "build/handoff/vanth_stb.spef", "build/handoff/vanth_stb_func_ss.sdc", "build/handoff/vanth_stb_func_tt.sdc", "build/handoff/vanth_stb_func_ff.sdc", "build/handoff/vanth_stb_shift_ss.sdc", "build/handoff/vanth_stb_shift_tt.sdc", "build/handoff/vanth_stb_shift_ff.sdc", "build/handoff/vanth_stb_rules.txt", "build/handoff/vanth_stb_spares.csv", "build/handoff/vanth_stb_func_ss.lib", "build/handoff/vanth_stb_func_tt.lib", "build/handoff/vanth_stb_func_ff.lib", "build/handoff/vanth_stb_shift_ss.lib", "build/handoff/vanth_stb_shift_tt.lib", "build/handoff/vanth_stb_shift_ff.lib", "build/signoff/handoff/report.json"]

[[fault]]
name = "handoff_sdc_reference_dropped"
build = "python3 tests/faults/drop_sdc_reference.py build/handoff/vanth_stb_func_ss.sdc core_clock"
command = "make check-views"
says = "at rst_core_n differs from sign-off by"
needs = ["build/final/vanth_stb.def", "build/handoff/vanth_stb.gds", "build/handoff/vanth_stb.lef", "build/handoff/vanth_stb.v", "build/handoff/vanth_stb.spef", "build/handoff/vanth_stb_func_ss.sdc", "build/handoff/vanth_stb_func_tt.sdc", "build/handoff/vanth_stb_func_ff.sdc", "build/handoff/vanth_stb_shift_ss.sdc", "build/handoff/vanth_stb_shift_tt.sdc", "build/handoff/vanth_stb_shift_ff.sdc", "build/handoff/vanth_stb_rules.txt", "build/handoff/vanth_stb_spares.csv", "build/handoff/vanth_stb_func_ss.lib", "build/handoff/vanth_stb_func_tt.lib", "build/handoff/vanth_stb_func_ff.lib", "build/handoff/vanth_stb_shift_ss.lib", "build/handoff/vanth_stb_shift_tt.lib", "build/handoff/vanth_stb_shift_ff.lib", "build/signoff/handoff/report.json"]

[[fault]]
name = "lef_supply_strap_moved"
build = "python3 tests/faults/supply_strap_shifted.py --lef build/handoff/vanth_stb.lef --net VDD"
command = "make check-views"
says = "LEF supply pin VDD differs from the start layout"
needs = ["build/final/vanth_stb.def", "build/handoff/vanth_stb.gds", "build/handoff/vanth_stb.lef", "build/handoff/vanth_stb.v", "build/handoff/vanth_stb.spef", "build/handoff/vanth_stb_func_ss.sdc", "build/handoff/vanth_stb_func_tt.sdc", "build/handoff/vanth_stb_func_ff.sdc", "build/handoff/vanth_stb_shift_ss.sdc", "build/handoff/vanth_stb_shift_tt.sdc", "build/handoff/vanth_stb_shift_ff.sdc", "build/handoff/vanth_stb_rules.txt", "build/handoff/vanth_stb_spares.csv", "build/handoff/vanth_stb_func_ss.lib", "build/handoff/vanth_stb_func_tt.lib", "build/handoff/vanth_stb_func_ff.lib", "build/handoff/vanth_stb_shift_ss.lib", "build/handoff/vanth_stb_shift_tt.lib", "build/handoff/vanth_stb_shift_ff.lib", "build/signoff/handoff/report.json"]
