# ============================================================================
# eco.tcl
# ECO stage: last repairs on the routed database
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set slvt_free $place(slvt_repair)
set ::clock_tree_built 1
set stage_key eco
open_stage 5_2_route {slow fast}

set reports $build/reports
file mkdir $reports
use_extraction_rules
extract_for_timing

# ----------------------------------------------------------------------------
# Limits with margin, constant nets included
# ----------------------------------------------------------------------------

# The repairs pass by the nets that case analysis holds constant, while the
# sign-off holds them to the slew limit in every mode: at the top, test_mode's
# inverter drove 31 fF with 0.55 ns. The sign-off's extraction also read one
# buffer input of the top at 322.7 ps against the 320 ps limit, which this
# stage had read within it. So the limits are repaired once more with the
# case analysis lifted and with the stage's margin, and the changed nets
# routed again; the constraints are then read anew.
proc cell_census {} {
    set census [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr census [[$inst getMaster] getName]
    }
    return $census
}

unset_case_analysis [all_inputs]
extract_for_timing
set census [cell_census]
global_route -start_incremental
repair_design \
    -slew_margin $margin(eco,slew) \
    -cap_margin  $margin(eco,cap)
if {[cell_census] ne $census} {
    puts "eco: limits repaired with a margin of $margin(eco,slew)% on slew and $margin(eco,cap)% on capacitance"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_eco.drc.rpt
} else {
    global_route -end_incremental
}
read_constraints
extract_for_timing

# ----------------------------------------------------------------------------
# Misses at either corner
# ----------------------------------------------------------------------------

proc eco_misses {kinds report} {
    global margin
    set misses {}
    foreach scene {slow fast} {
        set handle [sta::find_scene $scene]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
        if {"setup" in $kinds && $setup < $margin(eco,setup)} {
            lappend misses [format "setup %.1f ps at %s" $setup $scene]
        }
        if {"hold" in $kinds && $hold < $margin(eco,hold)} {
            lappend misses [format "hold %.1f ps at %s" $hold $scene]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    if {[file size $report]} {
        lappend misses "limits, see $report"
    }
    return $misses
}

set misses [eco_misses {setup hold} $reports/5_3_eco.before.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each round reroutes only the nets that it touched and extracts again, and
# a round that ends worse is taken back.
if {[llength $misses]} {
    puts "eco: [join $misses {, }]"
    repair_on_routes $margin(eco,setup) $reports/5_3_eco.drc.rpt
    repair_hold_on_routes $margin(eco,hold) $reports/5_3_eco.drc.rpt
} else {
    puts "eco: setup, hold and limits are met at both corners"
}

# Hold ends that the first hold repair leaves, because each cure would cost
# setup on the same ends, are cured on their own and may take setup below the margin: on
# the top's ends from axi_rdata into the fill SRAMs the sign-off read setup
# 18 ps better and hold 7 ps worse than this stage's extraction.
repair_hold_on_routes $margin(eco,hold) $reports/5_3_eco.drc.rpt -allow_setup_violations

# The hold repair routes the nets that it touched again, and in the crowded
# spine the incremental route can take a net the long way round: in run 025
# a net of u_axi_ar came out at 44 fF and 503 ps of slew after the hold
# repair, and setup fell from +7.5 to -114.3 ps, which no later step saw. So
# setup and the limits are judged again on a whole extraction, and repaired
# once more where they miss.
extract_for_timing
set misses [eco_misses {setup} $reports/5_3_eco.after_hold.rpt]
if {[llength $misses]} {
    puts "eco: after the hold repair, [join $misses {, }]"
    repair_on_routes $margin(eco,setup) $reports/5_3_eco.drc.rpt
    repair_hold_on_routes $margin(eco,hold) $reports/5_3_eco.drc.rpt
}

check_routes $reports/5_3_eco.drc.rpt
set violations [count_markers $reports/5_3_eco.drc.rpt]
set faults [count_wiring_faults]
check_placement -verbose

save_stage 5_3_eco
extract_for_timing
source flow/scripts/verify.tcl
write_summary 5_3_eco [list router_violations $violations wiring_faults $faults]
