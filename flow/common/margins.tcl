# ============================================================================
# margins.tcl
# Timing and electrical margins by stage, both levels
# ============================================================================

# Setup is added to the 27 ps of setup uncertainty in the constraints, so a
# stage both reports and repairs against it. Hold is a repair target alone.
# Slew and capacitance are in percent of each limit. The plan derives the
# setup margins from the gap between each stage and the routed slack of the
# worst endpoints. The ECO keeps 5 ps of hold, because the sign-off's
# extraction read hold at the fast corner up to 3.4 ps worse than the
# router's on the top's SRAM inputs. The ECO repairs slew to 90% of each
# limit: at 80% its extraction, which reads capacitance 5 to 7% above the
# sign-off's, found 144 nets of the top over it, and their repair split each
# net with a buffer and cut its driver down to x1, which made one fill bus
# path's data path 172 ps longer than global routing had read it; at 90% it
# found 39, and the sign-off passed the limits at both levels (run 038).

#            stage          setup   hold   slew   cap
set margins {
             place           40      0     20     10
             clock_tree      50     10     15     10
             global_route    10      5     10     10
             route            5      0      5      5
             eco              5      5     10     10
}

foreach {stage setup hold slew cap} $margins {
    set margin($stage,setup) $setup
    set margin($stage,hold)  $hold
    set margin($stage,slew)  $slew
    set margin($stage,cap)   $cap
}
unset stage setup hold slew cap

# Clock arrivals before the tree, in ps: the mean at the registers, at the
# clock gates' clock pins, and at the partitions' clock pins, and the skew
# between registers, as the routed trees of run 038 gave them at the slow
# corner, midway between early and late (top: registers behind a gate 413,
# the others 405; bank: 184 and 178). The gates lead their registers by the
# branch below them. A partition's view holds its own tree, from its clock
# pin to its registers, late and early, and the timers take an ideal
# clock's latency at that pin as the latency to those registers: they take
# the view's tree off it. So the constraints give a partition's clock pin
# the top's share plus the view's tree (the bank's slow view of run 038 at
# an ideal clock's slew: 177 ps late, 144 ps early).
#                   level       registers  gates  partitions  tree_late  tree_early  skew
set clock_plan {
                    l15_bank    180        120    0           0          0           20
                    l15         412        348    231         177        144         40
}

foreach {plan_level registers gates partitions tree_late tree_early skew} $clock_plan {
    set clock_estimate($plan_level) [dict create registers $registers gates $gates partitions $partitions \
        partition_tree_late $tree_late partition_tree_early $tree_early skew $skew]
}
unset plan_level registers gates partitions tree_late tree_early skew

# The constraints read these two before the tree, and the margin at every
# stage of the layout.
proc set_stage_estimates {stage level} {
    set ::stage_margin $::margin($stage,setup)
    set ::clock_estimate_now $::clock_estimate($level)
}
