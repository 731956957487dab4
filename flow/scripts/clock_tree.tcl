# ============================================================================
# clock_tree.tcl
# Clock tree stage: tree, constraints again, repair
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set slvt_free $place(slvt_repair)
set stage_key place
open_stage 3_4_place_detail {slow fast}

estimate_parasitics -placement
source flow/$level/clock.tcl
join_load_groups
detailed_placement

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
set stage_key clock_tree
read_constraints
estimate_parasitics -placement
if {[info exists tree(even_skew)]} {
    even_clock_tree $tree(even_skew)
    join_load_groups
    detailed_placement
    estimate_parasitics -placement
}
source flow/scripts/scan_order.tcl

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design \
    -slew_margin $margin(clock_tree,slew) \
    -cap_margin  $margin(clock_tree,cap)

repair_setup
# Hold is repaired in full here, so that the stage's slack already pays for
# the buffers: at the top the stock cap of a fifth of the cells stopped at
# 10,392 buffers with hold at -81 ps into the partitions, and global routing
# added 9,695 more, which the clock tree stage's slack never saw.
with_hold_buffers {
    repair_hold $margin(clock_tree,hold) -setup_margin 0 -max_buffer_percent 60
}

join_load_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/scripts/verify.tcl

save_stage 4_1_clock_tree
estimate_parasitics -placement -spef_file $build/4_1_clock_tree.spef
write_summary 4_1_clock_tree
