# ============================================================================
# clock.tcl
# Top-level clock: root, trunk to the partitions, spine tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The root buffer stands in the west channel level with the clk pin at the
# south-west corner, so the pin's own wire stays short. It is kept as placed,
# and the tree is built below it.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_y  [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set root    [insert_buffer -buffer_cell $kit(clock_root) -net clk \
    -location [list [expr {$floorplan(west_channel) / 2}] $root_y] \
    -buffer_name clock_root -net_name clock_trunk]
set_dont_touch $root
set trunk   [[[$block findInst [get_name $root]] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# One tree below the root reaches the partitions' clock pins, the spine's
# registers and clock gates, and the fill SRAMs. The partitions count with
# the insertion delay of their routed timing views, so the spine's registers
# are clocked level with the registers inside the banks. Naming the root's
# net to the builder would leave the nets behind the clock gates without a
# tree, so it starts from the clocks as usual.
build_clock_tree

report_cts -out_file $build/reports/clock_tree.rpt

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The nets from the root to each partition's clock pin form the trunk. They
# get twice the width and spacing and keep to M6 and M7, which cross the
# spine and the channels with the least resistance.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3} {
    set net [[[$block findInst $partition] findITerm clk] getNet]
    while {1} {
        dict set trunk_nets [$net getName] 1
        if {$net eq $trunk} {
            break
        }
        set driver [[$net getFirstOutput] getInst]
        set net [[$driver findITerm A] getNet]
    }
}
foreach name [dict keys $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $name
}
keep_nets_on_layers [get_nets [dict keys $trunk_nets]] M6-M7
puts "clock: [dict size $trunk_nets] trunk nets to the partitions"
