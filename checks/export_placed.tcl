# ============================================================================
# export_placed.tcl
# Netlist and estimated parasitics of a placed level
# ============================================================================

set level $::env(EXPORT_LEVEL)
source build/kit/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef -library $lef
}
if {$level eq "l15"} {
    read_lef -library build/l15_bank/views/l15_bank.lef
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
    read_liberty build/l15_bank/views/l15_bank_slow.lib
}

read_def $::env(EXPORT_DEF)
source flow/common/layer_rc.tcl

file mkdir [file dirname $::env(EXPORT_NETLIST)]
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
write_verilog $::env(EXPORT_NETLIST)
