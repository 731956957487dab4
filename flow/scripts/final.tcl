# ============================================================================
# final.tcl
# Final stage: database, netlist, parasitics and reports
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/summary.tcl
set ::clock_tree_built 1
open_stage 5_4_fill {slow fast}

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set faults [count_wiring_faults]
check_routes $reports/6_final.drc.rpt
set violations [count_markers $reports/6_final.drc.rpt]
check_antennas -report_file $reports/6_final.antenna.rpt

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Saved before the extraction, which drops the router's patches from the
# database.
save_stage 6_final

# The timer sees an extraction only once it is read back, so the reports go
# by the same file as the views and the hand-off.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build/6_final.spef
read_spef $build/6_final.spef
source flow/scripts/verify.tcl
write_summary 6_final [list router_violations $violations wiring_faults $faults]

if {$violations || $faults} {
    error "final: $violations router violations and $faults wiring faults"
}
