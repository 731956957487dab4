# ============================================================================
# route_detail.tcl
# Detailed routing stage and repair on extracted wires
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set slvt_free $place(slvt_repair)
set ::clock_tree_built 1
open_stage 5_1_global_route {slow fast}

set reports $build/reports
file mkdir $reports
set_extraction_rules_file $kit(rcx_rules)

detailed_route \
    -output_drc   $reports/5_2_route.drc.rpt \
    -verbose      1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

repair_routed_timing \
    -setup_margin $margin(route,setup) \
    -hold_margin  $margin(route,hold) \
    -extract_args [list -ext_model_file $kit(rcx_rules)] \
    -route_args   [list -output_drc $reports/5_2_route.drc.rpt]

detailed_route -check_only -output_drc $reports/5_2_route.drc.rpt
set violations [count_markers $reports/5_2_route.drc.rpt]
set faults [check_wiring]
puts "route_detail: $violations router violations, $faults wiring faults"

check_placement -verbose
source flow/scripts/verify.tcl

# Saved before the extraction for the reports, which drops the router's
# patches from the database.
save_stage 5_2_route
extract_parasitics -for_timing -ext_model_file $kit(rcx_rules)
write_summary 5_2_route [list router_violations $violations wiring_faults $faults]
