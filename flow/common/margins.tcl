# ============================================================================
# margins.tcl
# Timing and electrical margins by stage, both levels
# ============================================================================

# Setup and hold in ps; slew and capacitance in percent of each limit. The
# margins shrink as wires become known, so that each stage aims a little
# beyond the next one's loss. The ECO keeps 5 ps of hold, because the
# sign-off's extraction read hold at the fast corner up to 3.4 ps worse than
# the router's on the top's SRAM inputs.

#            stage          setup   hold   slew   cap
set margins {
             place           30      0     20     10
             clock_tree      20     10     15     10
             global_route    10      5     10     10
             route            0      0      0      0
             eco              0      5      0      0
}

foreach {stage setup hold slew cap} $margins {
    set margin($stage,setup) $setup
    set margin($stage,hold)  $hold
    set margin($stage,slew)  $slew
    set margin($stage,cap)   $cap
}
unset stage setup hold slew cap
