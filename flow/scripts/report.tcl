# ============================================================================
# report.tcl
# Placed timing, utilization and Vt share
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_4_place_detail"}]
set stage_key place
open_stage $stage

estimate_parasitics -placement
write_summary $stage
