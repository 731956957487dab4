# ============================================================================
# place_detail.tcl
# Timing repair and detailed placement
# ============================================================================

source flow/scripts/open.tcl
set slvt_free $place(slvt_repair)
set stage_key place
open_stage 3_3_place_global

# Partial blockages have done their work in global placement; the checks of
# legal placement would count the endcaps that stand in them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement

# Every port that switches gets its own buffer at the pin.
buffer_ports -inputs -outputs

# A port buffer joins the placement group of a register that it feeds or
# that feeds it. A region keeps other cells out, so its ports' buffers would
# otherwise stand outside it, and every such wire cross the region's edge
# twice.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$buffer getGroup] ne "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set inner [[$buffer findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
        foreach far [$inner getITerms] {
            set group [[$far getInst] getGroup]
            if {$group ne "NULL"} {
                $group addInst $buffer
                break
            }
        }
    }
}

repair_design \
    -slew_margin $margin(place,slew) \
    -cap_margin  $margin(place,cap)

repair_setup

detailed_placement
check_placement -verbose
source flow/scripts/verify.tcl

save_stage 3_4_place_detail
estimate_parasitics -placement -spef_file $build/3_4_place_detail.spef
