# ============================================================================
# summary.tcl
# Stage reports: timing per corner, clocks, area, Vt share
# ============================================================================

# Sourced by the report and by every stage from the clock tree on, after the
# parasitics of the stage are in place. extras holds further lines of the
# summary, such as overflow or router violations.

# Markers in a report of the router's checker; an empty file has none.
# Routed signal nets named as a source of a marker
proc marker_nets {path} {
    set block [ord::get_db_block]
    set nets [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets $name $net
            }
        }
    }
    close $channel
    return [dict values $nets]
}

proc count_markers {path} {
    set count 0
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc write_summary {stage {extras {}}} {
    global build level kit
    set reports $build/reports
    file mkdir $reports
    set scenes [lmap scene [sta::scenes] { $scene name }]

    # ------------------------------------------------------------------------
    # Timing, with derates and uncertainty from the SDC
    # ------------------------------------------------------------------------

    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.hold.rpt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$stage.endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$stage.electrical.rpt

    # Worst slack of each path group, from the first endpoint under its heading.
    set group_worst {}
    set channel [open $reports/$stage.endpoints.rpt]
    set group ""
    foreach line [split [read $channel] \n] {
        if {[regexp {group (.+)$} $line -> name]} {
            set group $name
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            dict set group_worst $group $slack
            set group ""
        }
    }
    close $channel

    set electrical 0
    set channel [open $reports/$stage.electrical.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match *(VIOLATED)* $line]} {
            incr electrical
        }
    }
    close $channel

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------

    # Latency and skew at the register clock pins, derates included; the
    # SRAMs are listed apart, since they must hang on the register tree.
    set clocks {}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set channel [open $reports/$stage.clock.rpt w]
        foreach scene $scenes {
            with_output_to_variable text [list report_clock_latency -scene $scene -clock clk -digits 1]
            puts $channel "scene $scene\n$text"
            if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency\s+(-?[0-9.]+) skew} $text -> early late skew]} {
                dict set clocks $scene [list $early $late $skew]
            }
            with_output_to_variable text [list report_clock_skew -scene $scene -clock clk -digits 1]
            puts $channel $text
            foreach inst [[ord::get_db_block] getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] && [$master getName] ne "l15_bank"} {
                    set pin [get_pins -quiet [$inst getName]/clk]
                    if {[llength $pin]} {
                        with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
                        puts $channel [format "%-28s %s" [$inst getName] [string trim $text]]
                    }
                }
            }
        }
        close $channel
    }

    # ------------------------------------------------------------------------
    # Area and Vt share
    # ------------------------------------------------------------------------

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set counts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set slvt_share  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    set die [$block getDieArea]
    set summary [open $reports/$stage.summary.rpt w]
    puts $summary [format "%-26s %s"      level       $level]
    puts $summary [format "%-26s %s"      stage       $stage]
    puts $summary [format "%-26s %.3f x %.3f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $summary [format "%-26s %d"      cells       $cells]
    puts $summary [format "%-26s %.1f um2" cell_area  $cell_area]
    puts $summary [format "%-26s %.1f um2" macro_area $macro_area]
    puts $summary [format "%-26s %.1f %%" utilization $utilization]
    puts $summary [format "%-26s %d / %d / %d" "cells LVT/RVT/SLVT" [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
    puts $summary [format "%-26s %.1f %% (cap %.0f %%)" slvt_share $slvt_share [expr {100 * $kit(vt_cap)}]]
    foreach scene $scenes {
        set handle [sta::find_scene $scene]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]
            puts $summary [format "%-26s %.1f ps" "${check}_wns $scene" $worst]
            puts $summary [format "%-26s %.1f ps" "${check}_tns $scene" $total]
        }
    }
    dict for {group slack} $group_worst {
        puts $summary [format "%-26s %.1f ps" "setup_wns $group" $slack]
    }
    dict for {scene figures} $clocks {
        lassign $figures early late skew
        puts $summary [format "%-26s %.1f to %.1f ps" "clock_latency $scene" $early $late]
        puts $summary [format "%-26s %.1f ps" "clock_skew $scene" $skew]
    }
    puts $summary [format "%-26s %d" "electrical_violations" $electrical]
    foreach {name value} $extras {
        puts $summary [format "%-26s %s" $name $value]
    }
    close $summary

    set channel [open $reports/$stage.summary.rpt]
    puts [read $channel]
    close $channel

    if {$slvt_share > 100 * $kit(vt_cap)} {
        error "summary: SLVT share [format %.1f $slvt_share]% is over the cap"
    }
}
