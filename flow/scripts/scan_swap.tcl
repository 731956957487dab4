# ============================================================================
# scan_swap.tcl
# Scan stage: plain flops swapped for their scan twins
# ============================================================================

source flow/scripts/open.tcl
open_stage 2_3_pins

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives nothing"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Synchronizer flops stay plain and off the chains.
read_synchronizers

# A twin has the same D, CLK and QN, so the function keeps its polarity; the
# scan input stays open until the chains are stitched by location, and the
# twin joins the placement group of the flop that it replaces. Flops
# without a twin (the synchronizers' asynchronous ones) stay plain.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kit(scan_twins) $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        lappend kept "$name $master"
        continue
    }
    set twin [$db findMaster [dict get $kit(scan_twins) $master]]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $term] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line $kept {
    puts "scan_swap: kept $line"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis added have their test enable tied low; every gate must
# open during shift, so all of them take scan_en.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq $scan_enable} {
        continue
    }
    set old [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    incr retied
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
}
puts "scan_swap: $retied clock gates moved to scan_en"

save_stage 2_4_scan_swap
