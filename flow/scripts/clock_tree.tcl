# ============================================================================
# clock_tree.tcl
# Clock tree stage: tree, constraints again, repair
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set slvt_free $place(slvt_repair)
open_stage 3_4_place_detail {slow fast}

estimate_parasitics -placement
source flow/$level/clock.tcl
join_load_groups
detailed_placement

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design \
    -slew_margin $margin(clock_tree,slew) \
    -cap_margin  $margin(clock_tree,cap)

repair_timing -setup -setup_margin $margin(clock_tree,setup)
repair_timing -hold  -hold_margin  $margin(clock_tree,hold) -setup_margin $margin(clock_tree,setup)

join_load_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/scripts/verify.tcl

save_stage 4_1_clock_tree
write_summary 4_1_clock_tree
