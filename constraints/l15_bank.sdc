# ============================================================================
# l15_bank.sdc
# Bank partition constraints, modes func and shift
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "l15_bank.sdc: no mode $mode"
}
if {![info exists ::block_views]} {
    set ::block_views 0
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [dict get {func 909 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]

# The layout adds each stage's margin to the setup uncertainty, and before
# the tree gives the ideal clock its planned arrival and skew. The sign-off
# sets neither.
set stage_margin [expr {[info exists ::stage_margin] ? $::stage_margin : 0}]
set tree_skew    0
if {[info exists ::clock_estimate_now] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set tree_skew [dict get $::clock_estimate_now skew]
    set_clock_latency [dict get $::clock_estimate_now registers] [get_clocks clk]
    # A latency set on a gate's clock pin reaches the registers behind the
    # gate unchanged, so every register's clock pin gets the registers' own
    # first, and the gates' pins theirs after it.
    set_clock_latency [dict get $::clock_estimate_now registers] [all_registers -clock_pins]
    set_clock_latency -clock clk [dict get $::clock_estimate_now gates] [get_pins -hierarchical *u_cell/CLK]
}
set_clock_uncertainty -setup [expr {27 + $stage_margin + $tree_skew}] [get_clocks clk]
set_clock_uncertainty -hold  8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift times the scan enable as an input like any other, so that it must
# reach every scan flop and clock gate within a shift cycle and hold there.
# Functional operation holds it low. The layout runs one mode without
# SIGNOFF_MODE and leaves the enable free, so that the scan paths get their
# hold repair; its setup belongs to shift, whose 10 ns period leaves the tree
# 6 ns, and is not timed at the core period.
if {$mode eq "func"} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their arcs and their setup
# and hold checks carry 10%. The timer takes the early factor for a hold check
# and the late one for a setup check, and the longer check is the pessimistic
# side of both.
set srams [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late  -cell_check 1.10 $srams

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_load 3 [all_outputs]

# Views for the top are written without the driver, which the timing model
# would otherwise fold into every arc.
if {!$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The hit path crosses up to 480 um of spine, so req and rsp leave half the
# period to the top. Every other pin is registered on both sides and gets 30%.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

lassign [dict get {func {455 273} shift {4000 4000}} $mode] hit_budget other_budget

set hit_inputs    [get_ports -filter "direction == input"  req_*]
set hit_outputs   [get_ports -filter "direction == output" rsp_*]
set other_inputs  [get_ports {rst_n rsp_credit miss_credit fill_* ctl_* scan_en scan_in*}]
set other_outputs [get_ports -filter "direction == output" {req_credit miss_* tgt_* evt_* scan_out*}]

set_input_delay  {*}$outside -max $hit_budget   $hit_inputs
set_input_delay  {*}$outside -min 0             $hit_inputs
set_output_delay {*}$outside -max $hit_budget   $hit_outputs
set_output_delay {*}$outside -min 0             $hit_outputs
set_input_delay  {*}$outside -max $other_budget $other_inputs
set_input_delay  {*}$outside -min 0             $other_inputs
set_output_delay {*}$outside -max $other_budget $other_outputs
set_output_delay {*}$outside -min 0             $other_outputs
