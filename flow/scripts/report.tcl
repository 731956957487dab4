# ============================================================================
# report.tcl
# Placed timing, utilization and Vt share
# ============================================================================

source flow/scripts/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_4_place_detail"}]
open_stage $stage

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner, with derates and uncertainty from the SDC
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$stage.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$stage.electrical.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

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

# ----------------------------------------------------------------------------
# Area and Vt share
# ----------------------------------------------------------------------------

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
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]

set die [$block getDieArea]
set summary [open $reports/$stage.summary.rpt w]
puts $summary [format "%-22s %s"      level       $level]
puts $summary [format "%-22s %s"      stage       $stage]
puts $summary [format "%-22s %.3f x %.3f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-22s %d"      cells       $cells]
puts $summary [format "%-22s %.1f um2" cell_area  $cell_area]
puts $summary [format "%-22s %.1f um2" macro_area $macro_area]
puts $summary [format "%-22s %.1f %%" utilization $utilization]
puts $summary [format "%-22s %d / %d / %d" "cells LVT/RVT/SLVT" [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts $summary [format "%-22s %.1f %% (cap %.0f %%)" slvt_share $slvt_share [expr {100 * $kit(vt_cap)}]]
puts $summary [format "%-22s %.1f ps"  setup_wns  [sta::time_sta_ui $wns]]
puts $summary [format "%-22s %.1f ps"  setup_tns  [sta::time_sta_ui $tns]]
dict for {group slack} $group_worst {
    puts $summary [format "%-22s %.1f ps" "setup_wns $group" $slack]
}
close $summary

set channel [open $reports/$stage.summary.rpt]
puts [read $channel]
close $channel

if {$slvt_share > 100 * $kit(vt_cap)} {
    error "report: SLVT share [format %.1f $slvt_share]% is over the cap"
}
