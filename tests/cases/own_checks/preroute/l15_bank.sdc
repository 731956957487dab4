# ============================================================================
# l15_bank.sdc
# Constraints of the small pre-route slack case
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05

set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_input_delay  -clock clk -max 455 [get_ports req_valid]
set_input_delay  -clock clk -min 0   [get_ports req_valid]
set_output_delay -clock clk -max 455 [get_ports rsp_valid]
set_output_delay -clock clk -min 0   [get_ports rsp_valid]
