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
# between registers, as the routed trees of runs 012 and 013 gave them. The gates
# lead their registers by the branch below them, and a partition's view
# holds its own tree.
#                   level       registers  gates  partitions  skew
set clock_plan {
                    l15_bank    190        130    0           20
                    l15         475        395    270         40
}

foreach {plan_level registers gates partitions skew} $clock_plan {
    set clock_estimate($plan_level) [dict create registers $registers gates $gates partitions $partitions skew $skew]
}
unset plan_level registers gates partitions skew

# The constraints read these two before the tree, and the margin at every
# stage of the layout.
proc set_stage_estimates {stage level} {
    set ::stage_margin $::margin($stage,setup)
    set ::clock_estimate_now $::clock_estimate($level)
}
