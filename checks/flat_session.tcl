# ============================================================================
# flat_session.tcl
# Flat timing and clock trees at one corner
# ============================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
source build/kit/kit.tcl

set started [clock seconds]
proc step {name} {
    puts "flat_session: $name after [expr {[clock seconds] - $::started}] s"
}

# The kit's Liberty has timing groups on output pins, which are harmless.
suppress_msg 1212

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach flavour {L R SL} {
    foreach lib $kit(libs,$corner,$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design l15
step linked

set banks [get_cells -filter "ref_name == l15_bank" *]
if {[llength $banks] != $::env(FLAT_BANK_COPIES)} {
    error "the top holds [llength $banks] instances of l15_bank, not $::env(FLAT_BANK_COPIES)"
}
foreach bank $banks {
    if {![llength [get_cells -quiet [get_full_name $bank]/*]]} {
        error "[get_full_name $bank] is linked to an empty l15_bank"
    }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
step "parasitics read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A clock-path slew limit of the SDC is kept so that the tree's slews can be
# held to it below.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        lappend ::clock_path_limits [lindex $values 0] [lrange $values 1 end]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Placed data has no clock tree yet, so its clocks stay ideal, as in the
# flow before the tree is built.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)

# The SRAM views are typical only, so their arcs and checks carry 10% at every
# corner, as in the constraints of each level.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late  -cell_delay 1.10 $srams
    set_timing_derate -early -cell_check 1.10 $srams
    set_timing_derate -late  -cell_check 1.10 $srams
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}
step "constraints read"

set report [open $::env(FLAT_REPORT) w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "clocking $::env(FLAT_CLOCKS)"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers that load nothing, such as unused SRAM outputs, have no parasitics
# and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated {}
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && [$other is_leaf]} {
            lappend unannotated $name
            break
        }
    }
    $iterator finish
}
puts $report "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
step "annotation counted"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set count [sta::endpoint_violation_count $delay]
    puts $report [format "%s %.2f %.2f %d" $check $worst $total $count]
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $::env(FLAT_PATHS)
step timed

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# In shift the scan enable is data: every scan flop's and clock gate's test
# enable must be reached from the port, through buffers and inverters alone,
# and meet setup and hold there.
if {$mode eq "shift"} {
    set enables 0
    foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "SE"} {
                incr enables
            }
        }
    }
    set reached 0
    set pending [list [sta::find_pin scan_en]]
    while {[llength $pending]} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_load] || ![$pin is_leaf]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin lib_pin_name] eq "SE"} {
                incr reached
            } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend pending $output
                }
            }
        }
        $iterator finish
    }
    # Each search frees the paths of the one before, so a slack is read at once.
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    }
    lassign $slacks setup_slack hold_slack
    puts $report "scan_enable $enables $reached $setup_slack $hold_slack"
    step "scan enable timed"
}

# From each clock port the tree is walked through buffers, inverters and
# clock gates to the clock pins of registers and SRAMs, across the bank
# boundary.
proc walk_clock {source} {
    set sinks {}
    set tree {}
    set stray {}
    set pending [list $source]
    set seen [dict create]
    while {[llength $pending]} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend tree $driver
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_load] || ![$pin is_leaf]} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                lappend tree $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[dict exists $::registers [get_full_name $cell]]} {
                lappend stray $name
                continue
            }
            lappend tree $pin
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pending $output
            }
        }
        $iterator finish
    }
    return [list $sinks $tree $stray]
}

set ::registers [dict create]
foreach cell [all_registers -cells] {
    dict set ::registers [get_full_name $cell] 1
}

set reached [dict create]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    foreach source [get_property $clock sources] {
        lassign [walk_clock $source] sinks tree stray
        foreach sink $sinks {
            dict set reached [get_full_name $sink] 1
        }

        set latest   -1e30
        set earliest  1e30
        foreach sink $sinks {
            set arrival [get_property $sink arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin [get_full_name $sink]
            }
            if {$arrival < $earliest} {
                set earliest $arrival
                set earliest_pin [get_full_name $sink]
            }
        }
        if {![llength $sinks]} {
            puts $report "clock $clock_name [get_full_name $source] 0"
            continue
        }
        puts $report [format "clock %s %s %d %.2f %s %.2f %s %d" $clock_name [get_full_name $source] \
            [llength $sinks] $earliest $earliest_pin $latest $latest_pin [llength $stray]]

        set slowest -1
        foreach pin $tree {
            set slew [get_property $pin slew_max]
            if {$slew > $slowest} {
                set slowest $slew
                set slowest_pin [get_full_name $pin]
            }
        }
        set limit none
        foreach {value targets} $::clock_path_limits {
            if {![llength $targets] || $clock_name in [lmap target $targets { get_property $target name }]} {
                if {$limit eq "none" || $value < $limit} {
                    set limit $value
                }
            }
        }
        puts $report [format "slew %s %d %.2f %s %s" $clock_name [llength $tree] $slowest $slowest_pin $limit]
    }
}

puts $report "registers [llength [all_registers -clock_pins]] [dict size $reached]"
close $report
step "clock trees walked"
