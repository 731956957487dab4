# ============================================================================
# route_detail.tcl
# Detailed routing stage and repair on extracted wires
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set slvt_free $place(slvt_repair)
set ::clock_tree_built 1
set stage_key route
open_stage 5_1_global_route {slow fast}

set reports $build/reports
file mkdir $reports
use_extraction_rules

detailed_route \
    -output_drc   $reports/5_2_route.drc.rpt \
    -verbose      1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

repair_on_routes $margin(route,setup) $reports/5_2_route.drc.rpt
repair_hold_on_routes $margin(route,hold) $reports/5_2_route.drc.rpt

check_routes $reports/5_2_route.drc.rpt
set violations [count_markers $reports/5_2_route.drc.rpt]

# A few markers can stay where a partition's edge or a die-edge pin leaves
# the router one way out: at the top, 25 cuts and shorts on M6 beside
# u_bank2's obstruction under the south pins. Those nets lose their wires
# and are routed again, up to three times.
set round 0
while {$violations && $round < 3} {
    incr round
    set nets [marker_nets $reports/5_2_route.drc.rpt]
    puts "route_detail: round $round routes [llength $nets] nets again for $violations markers"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_2_route.drc.rpt
    check_routes $reports/5_2_route.drc.rpt
    set violations [count_markers $reports/5_2_route.drc.rpt]
}
set faults [count_wiring_faults]
puts "route_detail: $violations router violations, $faults wiring faults"

check_placement -verbose
source flow/scripts/verify.tcl

# Saved before the extraction for the reports, which drops the router's
# patches from the database.
save_stage 5_2_route
extract_for_timing
write_summary 5_2_route [list router_violations $violations wiring_faults $faults]
