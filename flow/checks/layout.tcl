# ============================================================================
# layout.tcl
# Layout check against the floorplan and scan targets
# ============================================================================

# Usage: openroad -exit flow/checks/layout.tcl with LEVEL and STAGE set, or
# DEF (and SYNC) for a layout from elsewhere. Exits 1 on any finding and on
# anything that keeps the check from running.

set findings 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::findings
}
proc pass {text} {
    puts "PASS: $text"
}

if {[catch {

set level $::env(LEVEL)
set build build/$level
source build/kit/kit.tcl
source flow/$level/settings.tcl

set def  [expr {[info exists ::env(DEF)]  ? $::env(DEF)  : "$build/$::env(STAGE).def"}]
set sync [expr {[info exists ::env(SYNC)] ? $::env(SYNC) : "$build/1_synth.sync"}]
foreach file [list $def $sync] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {$level eq "l15"} {
    read_lef build/l15_bank/views/l15_bank.lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set expected_layers [dict get {l15_bank {M2 M6} l15 {M2 M7}} $level]
if {$kit(layers,$level) ne $expected_layers} {
    fail "signal layers are $kit(layers,$level), the floorplan wants $expected_layers"
} elseif {$kit(power_only) ne {M8 M9}} {
    fail "power-only layers are $kit(power_only), the floorplan wants M8 M9"
} else {
    pass "signal layers [join $expected_layers -], M8 and M9 for power only"
}
set tech [ord::get_db_tech]
set low  [[$tech findLayer [lindex $expected_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $expected_layers 1]] getRoutingLevel]
set outside 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {$level eq "l15_bank"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $high} {
                        incr outside
                    }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach box [$wire getGeometry] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $high} {
                incr outside
            }
        }
    }
}
if {$outside} {
    fail "$outside wires lie above [lindex $expected_layers 1]"
} else {
    pass "no wire above [lindex $expected_layers 1]"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set turned 0
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro [$inst getName] is turned [$inst getOrient]"
        incr turned
    }
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
        incr turned
    }
}
if {!$turned} {
    pass "[llength $macros] macros placed in R0, MX, MY or R180"
}

# No row may come nearer to a macro than its halo, and no cell that stands
# on a row; cells of a global placement stand between rows and are left out.
set halo    [expr {round($floorplan(halo) * $dbu) - 1}]
set crowded 0
proc near {box macro halo} {
    expr {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]}
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        if {[near [$row getBBox] $box $halo]} {
            fail "row [$row getName] runs inside the keep-out of [$inst getName]"
            incr crowded
            break
        }
    }
}
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_heights [lindex [$inst getLocation] 1]]} {
        set legal 0
        break
    }
}
foreach inst [$block getInsts] {
    if {!$legal || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        continue
    }
    foreach macro $macros {
        if {[near [$inst getBBox] [$macro getBBox] $halo] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr crowded
        }
    }
}
if {$crowded} {
    fail "$crowded rows or cells inside the macros' keep-outs of $floorplan(halo) um"
} else {
    pass "keep-outs of $floorplan(halo) um around every macro are clear[expr {$legal ? "" : " of rows (cells not legal yet)"}]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {[info exists check(utilization)]} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    # The rows that the DEF holds are cut around the macros, so the core is
    # taken as the die less the floorplan's margin.
    set edge [expr {2 * round($floorplan(margin) * $dbu)}]
    set share [expr {100.0 * $used / (double([$die dx] - $edge) * ([$die dy] - $edge))}]
    lassign $check(utilization) least most
    if {$share < $least || $share > $most} {
        fail [format "utilization %.1f%% is outside %s to %s%%" $share $least $most]
    } else {
        pass [format "utilization %.1f%%" $share]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge layer from to} $check(pins) {
        if {[string match $pattern $name]} {
            set rule [list $edge $layer $from $to]
            break
        }
    }
    if {$rule eq ""} {
        fail "pin $name has no side in the floorplan"
        incr misplaced
        continue
    }
    lassign $rule edge layer from to
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $edge {
                bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
                top    { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
                left   { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
                right  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
            }
            if {!$on || [[$box getTechLayer] getName] ne $layer || $along < $from || $along > $to} {
                incr misplaced
                if {$misplaced <= 10} {
                    fail [format "pin %s lies on %s at %.3f of the edge, the floorplan wants %s %s %.2f-%.2f" \
                        $name [[$box getTechLayer] getName] $along $edge $layer $from $to]
                }
            }
        }
    }
    if {!$placed} {
        fail "pin $name is not placed"
        incr misplaced
    }
}
if {$misplaced} {
    fail "$misplaced of $signal_pins signal pins are off their side"
} else {
    pass "$signal_pins signal pins on their sides and layers"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set synchronizers {}
set channel [open $sync]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        lappend synchronizers [lindex $line 0]
    }
}
close $channel
proc in_synchronizer {name} {
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_masters $kit(scan_cells)
set plain_masters [dict keys $kit(scan_twins)]
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $plain_masters && ![in_synchronizer [$inst getName]]} {
        fail "flop [$inst getName] was not swapped for its scan twin"
    }
    if {$master in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    }
}

# Walk from the scan input through SI and QN. Repair may have put buffers or
# inverters on a chain net, so each step searches the buffer tree behind it
# for the one scan input, or the scan output, that it reaches.
proc chain_step {net output} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $output} {
                lappend found output
            }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$master in $::scan_masters && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chained 0
foreach {id input output clock} $scan(chains) {
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $id: no net on $input"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set reached 0
    set broken ""
    while {!$reached && $broken eq ""} {
        set found [chain_step $net $output]
        if {[llength $found] != 1} {
            set broken "[llength $found] successors after $length flops"
            break
        }
        if {$found eq "output"} {
            set reached 1
            break
        }
        set inst $found
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            set broken "$name is reached twice"
            break
        }
        dict set scan_flops $name 1
        if {[in_synchronizer $name]} {
            fail "chain $id: synchronizer flop $name is on the chain"
        }
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set broken "$name drives nothing"
        }
    }
    if {!$reached} {
        fail "chain $id: $input does not reach $output ($broken)"
        continue
    }
    if {[dict keys $clocks] ne [list $clock]} {
        fail "chain $id: flops on clocks [dict keys $clocks], the chain is for $clock"
        continue
    }
    incr chained $length
    pass "chain $id: $input to $output through $length flops on $clock"
}
set loose [llength [lmap {name on} $scan_flops { expr {$on ? [continue] : $name} }]]
if {$loose} {
    fail "$loose scan flops are on no chain"
} elseif {$chained} {
    pass "all $chained scan flops are on a chain"
}

} message]} {
    puts "FAIL: the check could not run: $message"
    exit 1
}

if {$findings} {
    puts "layout check: $findings findings"
    exit 1
}
puts "layout check: clean"
exit 0
