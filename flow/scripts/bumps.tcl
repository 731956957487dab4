# ============================================================================
# bumps.tcl
# Feed points of the chip's bumps on the top's M9 straps
# ============================================================================

# Usage: openroad -exit flow/scripts/bumps.tcl with LEVEL and OUTPUT set.
# Writes the sign-off's power.sources for one bump of each rail every 50 um,
# each as the points of its net's M9 straps under a 16 um pad. The VDD bumps
# stand at (25 + 50 i, 25 + 50 j) um and the VSS bumps 25 um east of them.

set level $::env(LEVEL)
source build/kit/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_lef build/l15_bank/views/l15_bank.lef
read_def build/$level/6_final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

#                  rail   x0     y0
set arrays {
                   VDD    25.0   25.0
                   VSS    50.0   25.0
}
set pitch 50.0
set pad   16.0
set step  4.0

# Centre lines of each rail's M9 straps
proc straps {rail} {
    global block dbu
    set lines {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend lines [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
            }
        }
    }
    return $lines
}

set output [open $::env(OUTPUT) w]
puts $output "\[power\]"
foreach {rail x0 y0} $arrays {
    set lines [straps $rail]
    set points {}
    set bumps 0
    for {set x $x0} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
            set found 0
            foreach {line low high} $lines {
                if {abs($line - $x) > $pad / 2} {
                    continue
                }
                for {set at [expr {$y - $pad / 2}]} {$at <= $y + $pad / 2} {set at [expr {$at + $step}]} {
                    if {$at >= $low && $at <= $high} {
                        lappend points [format {["M9", %.3f, %.3f]} $line $at]
                        set found 1
                    }
                }
            }
            if {!$found} {
                error "bumps: the $rail bump at ($x, $y) meets no $rail strap on M9"
            }
            incr bumps
        }
    }
    puts $output "sources.$rail = \[\n    [join $points ",\n    "]\n\]"
    puts "bumps: $bumps $rail bumps, [llength $points] feed points"
}
close $output
