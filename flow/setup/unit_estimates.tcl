# ============================================================================
# unit_estimates.tcl
# Wire estimates of one stage with unit resistance and capacitance
# ============================================================================

# With one layer at 1 ohm and 1 fF per um and every other at nothing, an
# estimate gives each net's length on that layer as the flow's estimate
# sees it, split after global routing into its lone and crowded parts. A fit of the layer table to extraction then needs no model of
# the estimate.

source flow/scripts/open.tcl
set ::clock_tree_built [expr {$::env(UNIT_STAGE) ne "3_4_place_detail"}]
open_stage $::env(UNIT_STAGE) slow

set folder $::env(UNIT_OUTPUT)
file mkdir $folder
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias   {V1 V2 V3 V4 V5 V6 V7 V8}

# The estimate after global routing prices each um of a layer between a lone
# and a crowded wire, by how crowded the global route is where it runs, and
# a layer keeps its factors until they are set again. Every layer is
# therefore set with its factors each time: the lone and the crowded parts of
# a net's length come from two estimates, one with each factor at 1.
proc zero_table {} {
    foreach layer $::layers {
        set_layer_values $layer 1e-9 1e-9 1.0 1.0
    }
    foreach via $::vias {
        set_layer_rc -via $via -resistance 1e-9
    }
}

# Net kinds, since clock nets keep their own wire values
set output [open $folder/kinds.txt w]
foreach net [[ord::get_db_block] getNets] {
    puts $output "[$net getName] [$net getSigType]"
}
close $output

if {$::env(UNIT_ESTIMATE) eq "global_routing"} {
    foreach layer $layers {
        foreach {part lone crowded} {lone 1.0 0.0 crowded 0.0 1.0} {
            zero_table
            set_layer_values $layer 1e-3 1.0 $lone $crowded
            estimate_parasitics -global_routing -spef_file $folder/$layer.$part.spef
        }
    }
    source flow/common/layer_rc.tcl
    foreach layer $layers {
        set_layer_values $layer 1e-9 1e-9 1.0 1.0
    }
    estimate_parasitics -global_routing -spef_file $folder/vias.spef
} else {
    zero_table
    set_wire_rc -signal -resistance 1e-3 -capacitance 1.0
    set_wire_rc -clock  -resistance 1e-3 -capacitance 1.0
    estimate_parasitics -placement -spef_file $folder/steiner.spef
    source flow/common/layer_rc.tcl
    set_wire_rc -signal -resistance 1e-9 -capacitance 1e-9
    set_wire_rc -clock  -resistance 1e-9 -capacitance 1e-9
    estimate_parasitics -placement -spef_file $folder/vias.spef
}
