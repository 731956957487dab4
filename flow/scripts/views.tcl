# ============================================================================
# views.tcl
# Abstract and timing views of a routed level
# ============================================================================

# One corner a session (CORNER), because a session with several corners
# gives every view the slow clock-to-output. The constraints leave out the
# driving cell here, which the timing model would add to every arc.

set ::block_views 1
set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage 6_final

set corner $::env(CORNER)
file mkdir $build/views
read_spef $build/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
