# ============================================================================
# sdc.tcl
# Constraints of a routed level as read, one mode a session
# ============================================================================

# SIGNOFF_MODE picks the mode, as in the sign-off. The port budgets are
# written against the reference pins that the routed tree gives them.

set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage 6_final

set mode $::env(SIGNOFF_MODE)
read_spef $build/6_final.spef
write_sdc $build/6_final_$mode.sdc
