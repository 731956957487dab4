# ============================================================================
# l15.sdc
# Top-level constraints, modes func and shift
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "l15.sdc: no mode $mode"
}
if {![info exists ::block_views]} {
    set ::block_views 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period [dict get {func 909   shift 10000} $mode]
set apb_period  [dict get {func 10000 shift 10000} $mode]

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# The layout adds each stage's margin to the setup uncertainty, and before
# the tree gives the ideal clocks their planned arrivals and skew. An ideal
# latency at a partition's clock pin is the latency to the partition's
# registers, from which the timers take the view's own tree, so the pin gets
# the top's share plus that tree. The sign-off sets none of this.
set stage_margin [expr {[info exists ::stage_margin] ? $::stage_margin : 0}]
set tree_skew    0
if {[info exists ::clock_estimate_now] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set tree_skew [dict get $::clock_estimate_now skew]
    set_clock_latency [dict get $::clock_estimate_now registers] [get_clocks {clk pclk}]
    # A latency set on a gate's clock pin reaches the registers behind the
    # gate unchanged, so every register's clock pin gets the registers' own
    # first, and the gates' pins theirs after it.
    set_clock_latency [dict get $::clock_estimate_now registers] [all_registers -clock_pins]
    set_clock_latency -clock clk [dict get $::clock_estimate_now gates] [get_pins -hierarchical *u_cell/CLK]
    set partition_share [dict get $::clock_estimate_now partitions]
    set_clock_latency -clock clk -max [expr {$partition_share + [dict get $::clock_estimate_now partition_tree_late]}] \
        [get_pins u_bank*/clk]
    set_clock_latency -clock clk -min [expr {$partition_share + [dict get $::clock_estimate_now partition_tree_early]}] \
        [get_pins u_bank*/clk]
}
set_clock_uncertainty -setup [expr {27 + $stage_margin + $tree_skew}] [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    # Test mode passes the reset pins around their synchronizers, so the
    # resets can be driven from the tester during shift. The scan enable is
    # timed as an input like any other, so that it must reach every scan flop
    # and clock gate within a shift cycle and hold there.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation holds test mode low, so the resets come through
    # their synchronizers and the bypass adds no path across the clocks.
    set_case_analysis 0 [get_ports test_mode]
    # It holds the scan enable low too. The layout runs one mode without
    # SIGNOFF_MODE and leaves the enable free, so that the scan paths get
    # their hold repair; its setup belongs to shift, whose 10 ns period leaves
    # the tree 6 ns, and is not timed at the core period.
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

# The fill SRAMs have a typical view only, so their arcs and their setup and
# hold checks carry 10%. The timer takes the early factor for a hold check and
# the late one for a setup check, and the longer check is the pessimistic side
# of both.
set srams [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late  -cell_check 1.10 $srams

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_load 3 [all_outputs]

# Views for the chip are written without the driver, which the timing model
# would otherwise fold into every arc.
if {!$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side  [at_mean_arrival pclk]

set clk_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set core_inputs  [get_ports -filter "direction == input"  {core* draw_done*}]
set core_outputs [get_ports -filter "direction == output" core*]
set axi_inputs   [get_ports -filter "direction == input"  axi_*]
set axi_outputs  [get_ports -filter "direction == output" axi_*]
set apb_inputs   [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs  [get_ports {prdata* pready pslverr}]
set test_inputs  [get_ports -filter "direction == input"  [concat scan_en test_mode $clk_chains]]
set test_outputs [get_ports -filter "direction == output" $clk_chains]
set apb_chain_in  [get_ports {scan_in[20]}]
set apb_chain_out [get_ports {scan_out[20]}]

# Shift times every port at 4 ns. In func the test pins carry no data, so
# those on clk get a tenth of the period outside and the pclk chain shares
# the APB budget.
lassign [dict get {func {360 480 4000 90} shift {4000 4000 4000 4000}} $mode] core_budget axi_budget apb_budget test_budget

set_input_delay  {*}$core_side -max $core_budget $core_inputs
set_input_delay  {*}$core_side -min 0            $core_inputs
set_output_delay {*}$core_side -max $core_budget $core_outputs
set_output_delay {*}$core_side -min 0            $core_outputs
set_input_delay  {*}$core_side -max $axi_budget  $axi_inputs
set_input_delay  {*}$core_side -min 0            $axi_inputs
set_output_delay {*}$core_side -max $axi_budget  $axi_outputs
set_output_delay {*}$core_side -min 0            $axi_outputs
set_input_delay  {*}$core_side -max $test_budget $test_inputs
set_input_delay  {*}$core_side -min 0            $test_inputs
set_output_delay {*}$core_side -max $test_budget $test_outputs
set_output_delay {*}$core_side -min 0            $test_outputs

set_input_delay  {*}$apb_side  -max $apb_budget  $apb_inputs
set_input_delay  {*}$apb_side  -min 0            $apb_inputs
set_output_delay {*}$apb_side  -max $apb_budget  $apb_outputs
set_output_delay {*}$apb_side  -min 0            $apb_outputs
set_input_delay  {*}$apb_side  -max $apb_budget  $apb_chain_in
set_input_delay  {*}$apb_side  -min 0            $apb_chain_in
set_output_delay {*}$apb_side  -max $apb_budget  $apb_chain_out
set_output_delay {*}$apb_side  -min 0            $apb_chain_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------

# clk and pclk meet only in the APB handshake and its synchronizers, which
# take any arrival; in func the bound of one core period keeps those wires
# short, and hold has no meaning between unrelated clocks. In shift both run
# from the tester at 10 ns, so paths between them are timed at that period,
# the scan enable's included, which carries the delay of each clock.
if {$mode eq "func"} {
    set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
    set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
} else {
    set_input_delay {*}$apb_side -max $test_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_side -min 0            -add_delay [get_ports scan_en]
}
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The reset pins are asserted asynchronously and released through the
# synchronizers, so they keep only a bound on their wire delay to the
# registers.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Their assertion also reaches the handshake outputs, through each
# synchronizer's asynchronous clear and the AND gates behind it, and those
# outputs must be low at the edge that ends the cycle in which the pin falls.
# The timer carries a clear or preset pin through to the flop's output only
# with these arcs enabled. A reset pin is driven from a register of its clock,
# so each path gets the period less the output's own budget, which the timer
# subtracts from the bound: 549 ps to the core outputs and 429 ps to the L2
# ones. The APB outputs (6.0 ns) and every output in shift (6.0 ns) would need
# a bound of 10 ns, over the 909 ps that any maximum delay may take, so they
# are timed by the project's own check of the reset paths instead.
set ::sta_preset_clear_arcs_enabled 1
if {$mode eq "func"} {
    set core_gated [get_ports {core*_req_ready core*_rsp_valid axi_arvalid axi_rready}]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_gated
}
