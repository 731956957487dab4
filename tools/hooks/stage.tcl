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
