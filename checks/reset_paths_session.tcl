# ============================================================================
# reset_paths_session.tcl
# Delays from the reset pins to the outputs that their synchronizers gate
# ============================================================================

# One mode and corner a session. The top's own netlist and parasitics are
# read with the bank's timing view, since no reset path enters a bank. The
# constraints are read as the sign-off reads them, so a timer that does not
# carry a flop's asynchronous clear through to its output finds no path.

set corner $::env(RESET_CORNER)
set mode   $::env(RESET_MODE)
source build/kit/kit.tcl

# The kit's Liberty has timing groups on output pins, which are harmless.
suppress_msg 1212

foreach flavour {L R SL} {
    foreach lib $kit(libs,$corner,$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
read_liberty $::env(RESET_BANK_VIEW)
read_verilog $::env(RESET_NETLIST)
link_design l15
read_spef $::env(RESET_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(RESET_REPORT) w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "clear_arcs $::sta_preset_clear_arcs_enabled"

# Each line: the reset pin, the output, and the latest arrival at the output
# of the pin's falling edge, unconstrained paths included; 'none' where the
# timer has no such path.
foreach pair $::env(RESET_PAIRS) {
    lassign [split $pair :] pin output
    set ports [get_ports -quiet $output]
    if {![llength $ports]} {
        error "no output port $output"
    }
    foreach port $ports {
        set ends [find_timing_paths -fall_from [get_ports $pin] -to $port -path_delay max \
                      -unconstrained -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $report "path $pin [get_full_name $port] none"
            continue
        }
        set end [lindex $ends 0]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set path [$end path]
        puts $report [format "path %s %s %.2f" $pin [get_full_name $port] $arrival]
    }
}
close $report
