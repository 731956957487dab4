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
} elseif {[info exists ::env(SLACK_STAGE_SPEF)]} {
    # The stage as the flow timed it, with the parasitics that it estimated
    read_verilog $::env(SLACK_STAGE_NETLIST)
    link_design $level
    read_spef $::env(SLACK_STAGE_SPEF)
} else {
    read_def $::env(SLACK_DEF)
    source flow/common/layer_rc.tcl
    estimate_parasitics -placement
}

# The stage's margin and, before the tree, its clock estimates are read as
# the flow read them at that stage.
source flow/common/margins.tcl
set propagated [expr {$::env(SLACK_CLOCKS) eq "propagated"}]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $propagated
if {[info exists ::env(SLACK_MARGIN)]} {
    set_stage_estimates $::env(SLACK_MARGIN) $level
}
read_sdc $::env(SLACK_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
} elseif {$level eq "l15"} {
    # Before the tree the flow's timer looks a partition's own tree up at
    # the ideal clock's slew. This timer looks it up at the slew of the
    # unbuffered clock net (about 4 ns), far beyond the view's table: on
    # the placed top of run 038 it took 557 ps off u_bank3/rsp_core[0],
    # where the flow's timer took 177 ps, and hid every path from a
    # partition. The partitions' clock pins get the ideal slew, as the flow
    # had it, and both timers then agree on those paths.
    set_assigned_transition 0 [get_pins u_bank*/clk]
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

# Each endpoint's worst path, with the clock arrivals at its launch and
# capture, so that a gap between stages can be split into clock and data.
# A register's launch is the clock's arrival at its clock pin, and a port's
# or an ideal clock's the latency that the path counts from.
proc launch_arrival {start source} {
    set pin [sta::find_pin $start]
    if {$::propagated && $pin ne "NULL" && ![get_property $pin is_port]} {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin is_register_clock]} {
                return [get_property $clock_pin arrival_max_rise]
            }
        }
    }
    return $source
}

# The path's figures are read before the launch arrival, whose query may
# free the path.
proc write_endpoint {output name pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts $output "missing $name"
        return
    }
    set start    [get_full_name [get_property $path startpoint]]
    set slack    [sta::time_sta_ui [$path slack]]
    set source   [sta::time_sta_ui [$path source_clk_latency]]
    set capture  [sta::time_sta_ui [$path target_clk_delay]]
    set arrival  [sta::time_sta_ui [$path data_arrival_time]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set launch   [launch_arrival $start $source]
    puts $output [format "endpoint %s %.2f %s %.2f %.2f %.2f %.2f" $name $slack $start $launch $capture $arrival $required]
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
        write_endpoint $output $name [endpoint $name]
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
            write_endpoint $output $name $pin
        }
    }
    close $channel
}
close $output
