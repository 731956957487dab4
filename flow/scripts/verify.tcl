# ============================================================================
# verify.tcl
# Stage checks: constraints, supplies and macros
# ============================================================================

# Sourced at the end of the placement stages; any finding stops the stage.

set findings {}

# Unconstrained endpoints, unclocked registers, ports without a delay, loops
set setup_report $build/reports/check_setup.rpt
file mkdir $build/reports
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $setup_report
set channel [open $setup_report]
set lines [split [string trim [read $channel]] \n]
close $channel

# Inputs that the constraints take as asynchronous have no input delay by
# design; only a bound on their paths.
set asynchronous [expr {[info exists check(asynchronous)] ? $check(asynchronous) : {}}]
set open_items {}
set header ""
foreach line $lines {
    if {[string match "Warning:*" $line]} {
        set header $line
    } elseif {[string trim $line] ne "" && [string trim $line] ni $asynchronous} {
        if {$header ne ""} {
            lappend open_items $header
            set header ""
        }
        lappend open_items $line
    }
}
if {[llength $open_items]} {
    lappend findings "constraints leave paths open:\n[join $open_items \n]"
}

# Supplies of every instance
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend findings "[expr {$open_supplies - 10}] more supply pins are not connected"
}

# Macros inside the core, in an allowed orientation, apart
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend findings "macro [$inst getName] is not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend findings "macro [$inst getName] is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend findings "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

if {[llength $findings]} {
    foreach finding $findings {
        puts "verify: $finding"
    }
    error "verify: [llength $findings] findings"
}
puts "verify: constraints, supplies and macros are clean"
