# ============================================================================
# power_grid.tcl
# Power grid stage: supply connections and straps
# ============================================================================

source flow/scripts/open.tcl
open_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/$level/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_power_grid
