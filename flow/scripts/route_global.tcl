# ============================================================================
# route_global.tcl
# Global routing stage: routes, guides and repair on them
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set slvt_free $place(slvt_repair)
set ::clock_tree_built 1
set stage_key global_route
open_stage 4_1_clock_tree {slow fast}

# The route stops with an error where overflow remains, so a saved stage has
# none.
global_route -congestion_report_file $build/reports/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design \
    -slew_margin $margin(global_route,slew) \
    -cap_margin  $margin(global_route,cap)
# The setup repair's own hold pass pads every end that misses hold, those
# that missed before it too, with any buffer. In run 038 the top's global
# route opened at -6.0 ps of hold at FF on 170 ends, and that pass put 235
# buffers on them. They are padded here first, from the kit's hold buffers,
# so that the pass meets only what the setup repair itself makes worse.
with_hold_buffers {
    repair_hold $margin(global_route,hold) -setup_margin 0
}
repair_setup
with_hold_buffers {
    repair_hold $margin(global_route,hold) -setup_margin 0
}
join_load_groups
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
source flow/scripts/verify.tcl

save_stage 5_1_global_route
write_guides $build/5_1_global_route.guide
estimate_parasitics -global_routing -spef_file $build/5_1_global_route.spef
report_wire_length -net * -global_route -file $build/5_1_global_route.lengths
write_summary 5_1_global_route {overflow 0}
