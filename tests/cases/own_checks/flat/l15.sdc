# ============================================================================
# l15.sdc
# Constraints of the small flat-timing case
# ============================================================================

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set period [dict get {func 909 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_max_transition -clock_path 150 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_input_delay  -clock clk -max 360 [get_ports core0_req_valid]
set_input_delay  -clock clk -min 120 [get_ports core0_req_valid]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
set_input_delay  -clock clk -max 4000 [get_ports scan_en]
set_input_delay  -clock clk -min 100  [get_ports scan_en]
set_output_delay -clock clk -max 360 [get_ports core0_rsp_valid]
set_output_delay -clock clk -min 0   [get_ports core0_rsp_valid]
