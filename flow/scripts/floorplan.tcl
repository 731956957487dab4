# ============================================================================
# floorplan.tcl
# Floorplan stage: die, macros, keep-outs and taps
# ============================================================================

source flow/scripts/open.tcl

read_libraries slow
read_physical
read_verilog $build/1_synth.v
link_design $level
read_constraints

# The routing layers need the tracks that the die brings.
source flow/$level/floorplan.tcl
apply_restrictions

save_stage 2_1_floorplan
