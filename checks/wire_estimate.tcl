# ============================================================================
# wire_estimate.tcl
# Wire parasitics and lengths estimated from global routes
# ============================================================================

set level $::env(ESTIMATE_LEVEL)
source build/kit/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef -library $lef
}
if {$level eq "l15"} {
    read_lef -library $::env(ESTIMATE_BANK_LEF)
}
foreach flavour {L R SL} {
    foreach lib $kit(libs,slow,$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {$level eq "l15"} {
    read_liberty $::env(ESTIMATE_BANK_LIB)
}

read_def $::env(ESTIMATE_DEF)
read_guides $::env(ESTIMATE_GUIDES)

# The flow's own layer table, which its estimate after global routing used
source flow/common/layer_rc.tcl

estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
report_wire_length -global_route -net * -file $::env(ESTIMATE_LENGTHS)
