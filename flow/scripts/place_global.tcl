# ============================================================================
# place_global.tcl
# Timing-driven global placement with the stitched chains
# ============================================================================

source flow/scripts/open.tcl
set stage_key place
open_stage 3_2_scan_stitch

global_placement -timing_driven -density $place(density)

estimate_parasitics -placement
source flow/scripts/verify.tcl

save_stage 3_3_place_global
