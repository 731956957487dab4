# ============================================================================
# pins.tcl
# Pin stage, after the grid so that pins keep clear of its straps
# ============================================================================

source flow/scripts/open.tcl
open_stage 2_2_power_grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

source flow/$level/pins.tcl

save_stage 2_3_pins
