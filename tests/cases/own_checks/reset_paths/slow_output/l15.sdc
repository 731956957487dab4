# ============================================================================
# l15.sdc
# The small reset path case with pready loaded past its bound
# ============================================================================

# As the top's: clocks, budgets, the reset pins' bounds and the clear arcs.

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set core_period [dict get {func 909 shift 10000} $mode]

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

set_load 3 [all_outputs]
# pready drives a load that takes its path past the 6.0 ns bound.
set_load 60000 [get_ports pready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

lassign [dict get {func {360 480 4000} shift {4000 4000 4000}} $mode] core_budget axi_budget apb_budget
set core_outputs [get_ports {core*_req_ready core*_rsp_valid}]
set axi_outputs  [get_ports {axi_arvalid axi_rready}]
set apb_outputs  [get_ports {pready pslverr}]
set_output_delay -clock clk  -max $core_budget $core_outputs
set_output_delay -clock clk  -min 0            $core_outputs
set_output_delay -clock clk  -max $axi_budget  $axi_outputs
set_output_delay -clock clk  -min 0            $axi_outputs
set_output_delay -clock pclk -max $apb_budget  $apb_outputs
set_output_delay -clock pclk -min 0            $apb_outputs

set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n presetn}]
set ::sta_preset_clear_arcs_enabled 1
if {$mode eq "func"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [concat $core_outputs $axi_outputs]
}
