# ============================================================================
# kit.tcl
# Kit restrictions generated from the installed ASAP7 platform
# ============================================================================

# Usage: tclsh flow/setup/kit.tcl PLATFORM_DIR OUTPUT_FILE

lassign $argv platform output
if {$platform eq "" || $output eq ""} {
    puts stderr "usage: tclsh flow/setup/kit.tcl PLATFORM_DIR OUTPUT_FILE"
    exit 2
}
if {![file isdirectory $platform/lef] || ![file isdirectory $platform/lib/NLDM]} {
    puts stderr "kit: $platform holds no ASAP7 platform"
    exit 1
}

proc fail {text} {
    puts stderr "kit: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Files of the kit
# ----------------------------------------------------------------------------

set vt_tags      {L R SL}
set vt_names     {L LVT R RVT SL SLVT}
set corners      {slow SS typical TT fast FF}
set lib_groups   {INVBUF SIMPLE AO OA SEQ}
set macro_names  {fakeram7_64x28 fakeram_256x128 fakeram7_64x256}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
if {![file exists $tech_lef]} { fail "no technology LEF $tech_lef" }

set cell_lefs {}
foreach tag $vt_tags {
    set lef [glob -nocomplain $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
    if {[llength $lef] != 1} { fail "expected one cell LEF for Vt $tag, found [llength $lef]" }
    lappend cell_lefs [lindex $lef 0]
}

# Layouts of the cells, by Vt, and KLayout's view of the technology
set cell_gds {}
foreach tag $vt_tags {
    set gds [glob -nocomplain $platform/gds/asap7sc7p5t_28_${tag}_*.gds]
    if {[llength $gds] != 1} { fail "expected one cell GDS for Vt $tag, found [llength $gds]" }
    lappend cell_gds [lindex $gds 0]
}
set klayout_tech $platform/KLayout/asap7.lyt
if {![file exists $klayout_tech]} { fail "no KLayout technology $klayout_tech" }

set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    foreach kind {lef lib} {
        set path $platform/[expr {$kind eq "lef" ? "lef" : "lib/NLDM"}]/$name.$kind
        if {![file exists $path]} { fail "no $kind view of $name" }
        lappend macro_${kind}s $path
    }
}

# One Liberty file per group, Vt and corner; where the kit holds two dates, the
# older one is taken because it matches the other groups' characterisation.
foreach {role corner} $corners {
    foreach tag $vt_tags {
        set files {}
        foreach group $lib_groups {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_[dict get $vt_names $tag]_${corner}_nldm_*.lib*]]
            if {![llength $found]} { fail "no $group Liberty for Vt $tag at $corner" }
            lappend files [lindex $found 0]
        }
        set libs($role,$tag) $files
    }
}

# ----------------------------------------------------------------------------
# Cell inventory
# ----------------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

set cells {}
foreach tag $vt_tags {
    foreach path $libs(slow,$tag) {
        foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
            lappend cells $name
        }
    }
}
set cells [lsort -unique $cells]
if {[llength $cells] < 600} { fail "only [llength $cells] cells found in the slow Liberty" }

# Taps, fillers and decaps have a LEF view only
set physical {}
foreach lef $cell_lefs {
    foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
        if {$name ni $cells} { lappend physical $name }
    }
}

proc matching {pattern} {
    lmap cell $::cells { expr {[string match $pattern $cell] ? $cell : [continue]} }
}

proc require {cell} {
    if {$cell ni $::cells && $cell ni $::physical} { fail "cell $cell is not in the kit" }
    return $cell
}

# ----------------------------------------------------------------------------
# Don't-use list
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have a Q output while their scan twins have only QN.
# The fractional drives (*xp*, *x1p*) are barred as the platform does, for pin
# access; the hold cells among them are freed again by the hold repair alone.
# The platform's bar on SDF* and ICG* is not taken over: scan and clock gating
# need those cells.
set dont_use_patterns {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}
set dont_use {}
foreach pattern $dont_use_patterns {
    set hits [matching $pattern]
    if {![llength $hits]} { fail "don't-use pattern $pattern matches no cell" }
    lappend dont_use {*}$hits
}
set dont_use [lsort -unique $dont_use]
foreach cell $dont_use {
    if {[string match SDF* $cell] || [string match ICG* $cell]} { fail "$cell must stay usable" }
}

# ----------------------------------------------------------------------------
# Scan twins, clock and hold cells
# ----------------------------------------------------------------------------

set scan_twins {}
foreach tag $vt_tags {
    foreach size {1 2 3} {
        foreach {plain scan} {DFFHQN SDFH DFFLQN SDFL} {
            dict set scan_twins [require ${plain}x${size}_ASAP7_75t_$tag] [require ${scan}x${size}_ASAP7_75t_$tag]
        }
    }
}

# Every scan flop of the kit, since the repairs may size a twin to x4.
set scan_cells [lsort [concat [matching SDFH*_ASAP7_75t_*] [matching SDFL*_ASAP7_75t_*]]]

set clock_buffers [lmap cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} { require $cell }]
set clock_root    [require BUFx24_ASAP7_75t_L]
set clock_gate    [require ICGx2_ASAP7_75t_L]
set hold_buffers  [lmap cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} { require $cell }]
set tie_high      [require TIEHIx1_ASAP7_75t_R]
set tie_low       [require TIELOx1_ASAP7_75t_R]
set tap_cell      [require TAPCELL_ASAP7_75t_R]
set port_driver   [require BUFx4_ASAP7_75t_R]

# The filler placer matches each gap to the implant of its neighbours, so
# every Vt needs its own fillers.
set fillers {}
foreach tag $vt_tags {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers [require ${name}_ASAP7_75t_$tag]
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open $output.tmp w]
puts $out "# ============================================================================"
puts $out "# [file tail $output]"
puts $out "# Generated kit restrictions, do not edit"
puts $out "# ============================================================================"
puts $out ""
puts $out "# Views"
puts $out [list set kit(platform)       $platform]
puts $out [list set kit(tech_lef)       $tech_lef]
puts $out [list set kit(cell_lefs)      $cell_lefs]
puts $out [list set kit(macro_lefs)     $macro_lefs]
puts $out [list set kit(macro_libs)     $macro_libs]
puts $out [list set kit(cell_gds)       $cell_gds]
puts $out [list set kit(klayout_tech)   $klayout_tech]
puts $out [list set kit(tracks)         $platform/openRoad/make_tracks.tcl]
puts $out [list set kit(rcx_rules)      $platform/rcx_patterns.rules]
foreach {role corner} $corners {
    foreach tag $vt_tags {
        puts $out [list set kit(libs,$role,$tag) $libs($role,$tag)]
    }
}
puts $out ""
puts $out "# Threshold flavours: logic in LVT and RVT, SLVT held to a share of the cells"
puts $out [list set kit(vt_logic)       {L R}]
puts $out [list set kit(vt_capped)      SL]
puts $out [list set kit(vt_cap)         0.25]
puts $out ""
puts $out "# Routing layers by level; M8 and M9 carry power only"
puts $out [list set kit(layers,l15_bank) {M2 M6}]
puts $out [list set kit(layers,l15)      {M2 M7}]
puts $out [list set kit(clock_layers,l15_bank) {M4 M6}]
puts $out [list set kit(clock_layers,l15)      {M4 M7}]
puts $out [list set kit(power_layers)   {M1 M2 M5 M6 M7 M8 M9}]
puts $out [list set kit(power_only)     {M8 M9}]
puts $out ""
puts $out "# Cells"
puts $out [list set kit(site)           asap7sc7p5t]
puts $out [list set kit(dont_use)       $dont_use]
puts $out [list set kit(scan_twins)     $scan_twins]
puts $out [list set kit(scan_cells)     $scan_cells]
puts $out [list set kit(clock_buffers)  $clock_buffers]
puts $out [list set kit(clock_root)     $clock_root]
puts $out [list set kit(clock_gate)     $clock_gate]
puts $out [list set kit(hold_buffers)   $hold_buffers]
puts $out [list set kit(tie_high)       "$tie_high H"]
puts $out [list set kit(tie_low)        "$tie_low L"]
puts $out [list set kit(tap_cell)       $tap_cell]
puts $out [list set kit(tap_distance)   25]
puts $out [list set kit(port_driver)    $port_driver]
puts $out [list set kit(fillers)        $fillers]
close $out
file rename -force $output.tmp $output
puts "kit: [llength $cells] cells, [llength $dont_use] barred, [dict size $scan_twins] scan twins -> $output"
