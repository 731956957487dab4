# ============================================================================
# place_initial.tcl
# First global placement, to order the scan chains
# ============================================================================

source flow/scripts/open.tcl
set stage_key place
open_stage 2_4_scan_swap

# Only the flops' places matter here, so wire length alone drives it.
global_placement -density $place(density)

save_stage 3_1_place_initial
