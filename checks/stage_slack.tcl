# ============================================================================
# stage_slack.tcl
# Setup slack of chosen endpoints at one stage
# ============================================================================

set level $::env(SLACK_LEVEL)
source build/kit/kit.tcl
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach flavour {L R SL} {
    foreach lib $kit(libs,slow,$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {$level eq "l15"} {
    read_liberty $::env(SLACK_BANK_LIB)
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef -library $lef
}
if {$level eq "l15"} {
    read_lef -library $::env(SLACK_BANK_LEF)
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

if {$::env(SLACK_SOURCE) eq "routed"} {
    read_verilog $::env(SLACK_NETLIST)
    link_design $level
    read_spef $::env(SLACK_SPEF)
} else {
    read_def $::env(SLACK_DEF)
    source flow/common/layer_rc.tcl
    estimate_parasitics -placement
}

# Before the tree the clocks are ideal, as the flow timed that stage.
set propagated [expr {$::env(SLACK_CLOCKS) eq "propagated"}]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $propagated
read_sdc $::env(SLACK_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The routed session picks the worst endpoints, and each stage session times
# the same names.

# Names are looked up as they are, because brackets in register names
# would act as patterns in get_pins.
proc endpoint {name} {
    set pin [sta::find_pin $name]
    return [expr {$pin eq "NULL" ? "" : $pin}]
}

set output [open $::env(SLACK_OUTPUT) w]
if {$::env(SLACK_SOURCE) eq "routed"} {
    set count $::env(SLACK_COUNT)
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ranked {}
    foreach end $ends {
        lappend ranked [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
    set seen [dict create]
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry slack name
        if {[dict exists $seen $name] || [dict size $seen] >= $count} {
            continue
        }
        dict set seen $name 1
        puts $output [format "endpoint %s %.2f" $name [get_property [endpoint $name] slack_max]]
    }
} else {
    set channel [open $::env(SLACK_ENDPOINTS)]
    foreach line [split [read $channel] \n] {
        lassign [split $line " "] kind name
        if {$kind ne "endpoint"} {
            continue
        }
        set pin [endpoint $name]
        if {$pin eq ""} {
            puts $output "missing $name"
        } else {
            puts $output [format "endpoint %s %.2f" $name [get_property $pin slack_max]]
        }
    }
    close $channel
}
close $output
