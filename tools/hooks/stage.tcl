# ============================================================================
# stage.tcl
# laypnr settings sourced by every layout stage
# ============================================================================

# laypnr's repairs also buffer nets against crosstalk from their neighbours,
# which no limit of this project asks for. At the top, repair_design put
# 39,152 buffers on 32,744 nets into and over the partitions at global
# route (RSZ-9972), and the incremental route then overflowed, so the cures
# are off there.
if {$level eq "l15"} {
    set_signoff_parts -noise_cures 0
}

# ----------------------------------------------------------------------------
# Steps in laypnr's own commands
# ----------------------------------------------------------------------------

# The flow's scripts call these by what they do; another tool needs only its
# own version of this file.

# Tree of a level's clocks, with the skew and slew bounds of its settings
proc build_clock_tree {} {
    global kit tree
    clock_tree_synthesis \
        -root_buf  $kit(clock_root) \
        -buf_list  $kit(clock_buffers) \
        -max_skew  $tree(max_skew) \
        -max_slew  $tree(max_slew)
}

# A built tree evened out against a skew bound, judged by skew alone
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -judge_by skew
}

# Nets that the routers and repairs keep to a range of layers
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Wire values of one layer for the estimates. After global routing, laypnr
# prices each um of a wire between a lone and a crowded one (-crowding), by
# how full the global route's cells are along it. A layer keeps its factors
# until they are set again, and a layer never set has factors of its own
# (0.68 and 1.64, read off estimates of release 1.1), so every call gives them.
proc set_layer_values {layer resistance capacitance lone crowded} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance \
        -crowding [list $lone $crowded]
}

# The layer table (flow/common/layer_rc.tcl) with its crowding factors
proc apply_layer_table {} {
    foreach {layer resistance capacitance lone crowded} $::layer_table {
        set_layer_values $layer $resistance $capacitance $lone $crowded
    }
}

# Extraction rules for the estimates of the routed stages
proc use_extraction_rules {} {
    global kit
    set_extraction_rules_file $kit(rcx_rules)
}

# Extraction that the timer takes at once; extract_parasitics alone leaves it
# without wires (LPN-0014)
proc extract_for_timing {} {
    global kit
    extract_parasitics -for_timing -ext_model_file $kit(rcx_rules)
}

# Hold repair that pads only the ends that miss the margin. By default it also
# pads ends that meet the margin narrowly, which put 1,099 buffers into the
# bank at global routing for 60 ends that missed.
proc repair_hold {hold_margin args} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$args
}

# Rounds of repair on extracted wires, each routed and extracted again. Hold
# is repaired after the rounds, by the flow's own step, because the rounds'
# hold repair would take any buffer.
proc repair_on_routes {setup_margin drc_report} {
    global kit
    repair_routed_timing \
        -setup_margin $setup_margin \
        -skip_hold \
        -extract_args [list -ext_model_file $kit(rcx_rules)] \
        -route_args   [list -output_drc $drc_report]
}

# The router's checker on the wires as they stand, into a report
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Opens, dead ends and rings of the wiring, as a count
proc count_wiring_faults {} {
    check_wiring
}

# Nets that close a ring of wire get their wiring destroyed and routed again;
# returns the faults that remain. The router's own mending (finish_route)
# left a ring on a clock leaf of the top in place.
proc mend_rings {} {
    with_output_to_variable listing { check_wiring -verbose }
    set names {}
    foreach {line name} [regexp -all -inline -line {^Loop (\S+)} $listing] {
        lappend names $name
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
        return [check_wiring]
    }
    puts "rings of wire on [llength $names] nets, routed again: [join $names {, }]"
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "mend_rings: no net $name"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route
    return [check_wiring]
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# The layer table was just read by the stage; its crowding factors are
# laypnr's own and are set here.
apply_layer_table

# laypnr's extraction of the routed stages, the ECO and the final stage
# follows the engine chosen here. On release 1.1's routed levels its
# default engine read net capacitance 9.2% (bank) and 8.3% (top) above the
# sign-off's extraction on the median, the older engines 5.0% and 7.4%, with
# a narrower spread (run 025). The three older engines read alike.
set_extraction_version e6c046fa
