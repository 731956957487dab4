# ============================================================================
# views.tcl
# Abstract and timing views of the placed bank
# ============================================================================

# One corner a session (CORNER), because a session with several corners
# gives every view the slow clock-to-output. The constraints leave out the
# driving cell here, which the timing model would add to every arc.

set ::block_views 1
source flow/scripts/open.tcl
open_stage 3_4_place_detail

set corner $::env(CORNER)
file mkdir $build/views
estimate_parasitics -placement

write_timing_model -library_name l15_bank_$corner -cell_name l15_bank $build/views/l15_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/l15_bank.lef
}
