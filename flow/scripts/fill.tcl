# ============================================================================
# fill.tcl
# Fill stage: fillers and decaps in every row gap
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set ::clock_tree_built 1
open_stage 5_3_eco

set reports $build/reports
file mkdir $reports

# The incremental routes of the ECO can close a ring of wire on a net (two
# on a clock leaf of the top beside the west-facing u_fill0, run 038), which
# the final stage refuses. Such nets are routed again here.
set faults [count_wiring_faults]
if {$faults > 0} {
    set left [mend_rings]
    puts "fill: $faults wiring faults, $left after routing their nets again"
}

# Every Vt brings its own fillers, so each gap takes the implant of its
# neighbours.
filler_placement $kit(fillers)
global_connect
check_placement -verbose

# The decaps' M1 must keep clear of the routed wires; the router's checker
# tells whether they do.
check_routes $reports/5_4_fill.drc.rpt
set violations [count_markers $reports/5_4_fill.drc.rpt]
puts "fill: $violations router violations"
if {$violations} {
    error "fill: the fill breaks $violations rules, see $reports/5_4_fill.drc.rpt"
}

save_stage 5_4_fill
