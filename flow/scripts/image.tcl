# ============================================================================
# image.tcl
# Layout picture of a saved stage
# ============================================================================

# Usage: openroad -exit flow/scripts/image.tcl with LEVEL, STAGE and IMAGE set.
# Runs offscreen (QT_QPA_PLATFORM=offscreen).

set level $::env(LEVEL)
source build/kit/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {$level eq "l15"} {
    read_lef build/l15_bank/views/l15_bank.lef
}
read_def build/$level/$::env(STAGE).def

# RESOLUTION in um a pixel; the committed pictures use a coarser one.
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
} else {
    set resolution [expr {$level eq "l15" ? 0.15 : 0.1}]
}

# AREA (x0 y0 x1 y1 in um) draws a part of the layout only.
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}

save_image -resolution $resolution {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
