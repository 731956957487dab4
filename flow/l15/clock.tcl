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
# Fill SRAM clock pins
# ----------------------------------------------------------------------------

# The builder hangs the fill SRAMs three buffers below the branch that feeds
# the read data slice's clock gates. With the derates on the buffers that the
# two branches do not share, the SRAM clock pins met hold at the fast corner
# 45 ps after the slice registers, on top of the SRAMs' 50 ps hold, and hold
# repair filled the channel between the SRAMs with buffers. Each SRAM clock
# pin moves up its branch to the earliest net that arrives at the slow corner
# at most tree(sram_lead) ahead of the slice registers' mean, and the buffers
# left without a load are removed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set slice_pins [get_pins -hierarchical {u_fill_buf.r_data*/CLK u_fill_buf.r_skid_data*/CLK}]
set slice_early [mean_arrival $slice_pins arrival_min_rise]
set slice_late  [mean_arrival $slice_pins arrival_max_rise]
puts [format "clock: slice registers %d, mean arrival %.1f ps early, %.1f ps late" \
    [llength $slice_pins] $slice_early $slice_late]
set moves {}
foreach sram {u_fill0.u_macro u_fill1.u_macro} {
    set iterm [[$block findInst $sram] findITerm clk]
    set net   [$iterm getNet]
    set best  ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set pin  [get_pins [$inst getName]/Y]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$late >= $slice_late - $tree(sram_lead)} {
            set best $net
        }
        puts [format "clock: %s candidate %s early %.1f late %.1f" $sram [$net getName] $early $late]
        if {![regexp {^BUF} [[$inst getMaster] getName]] } {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        lappend moves $sram [$iterm getNet] $best
    }
}
foreach {sram old new} $moves {
    set iterm [[$block findInst $sram] findITerm clk]
    $iterm disconnect
    $iterm connect $new
    puts "clock: $sram clock pin from [$old getName] to [$new getName]"
    # Buffers that drove only this pin go, up to the net that takes it now.
    while {$old ne $new && [llength [$old getITerms]] == 1} {
        set inst [[$old getFirstOutput] getInst]
        set up   [[$inst findITerm A] getNet]
        puts "clock: removed [$inst getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $up
    }
}
estimate_parasitics -placement

# A moved pin adds the SRAM's clock pin to the load of a net whose driver the
# builder sized without it. In run 043 the BUFx4 that took u_fill1's pin gave
# it 74.5 ps of slew at SS, and u_axi_ar's valid register, on a leaf below
# that buffer, stood 51.3 ps after the port registers' mean, against the
# sign-off's 45.45 ps. Each such driver is sized
# up along the kit's clock buffers until the slew at the SRAM pin is within
# tree(max_slew).
foreach {sram old new} $moves {
    set pin    [get_pins $sram/clk]
    set driver [[$new getFirstOutput] getInst]
    set at     [lsearch $kit(clock_buffers) [[$driver getMaster] getName]]
    if {$at >= 0} {
        foreach cell [lrange $kit(clock_buffers) [expr {$at + 1}] end] {
            if {[get_property $pin slew_max] <= $tree(max_slew)} {
                break
            }
            replace_cell [$driver getName] $cell
            estimate_parasitics -placement
        }
    }
    puts [format "clock: %s driven by %s (%s), slew %.1f ps" $sram [$driver getName] \
        [[$driver getMaster] getName] [get_property $pin slew_max]]
}
foreach sram {u_fill0.u_macro u_fill1.u_macro} {
    set pin [get_pins $sram/clk]
    puts [format "clock: %s clock pin early %.1f late %.1f" $sram \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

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
