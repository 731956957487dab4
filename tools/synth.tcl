# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

# Usage: gatesyn tools/synth.tcl LEVEL OUTPUT_DIR THREADS [RTL_DIR]

lassign $argv level output threads rtl_dir
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
if {$level ni {l15_bank l15}} {
    error "synth.tcl: no level $level"
}
source build/kit/kit.tcl
file mkdir $output/reports
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT first for its time unit, then RVT; the macros come last
# because their views count in ns. SLVT is left to the placement repairs,
# which hold it to its share.
read_liberty -dont_use $kit(dont_use) {*}$kit(libs,slow,L) {*}$kit(libs,slow,R) {*}$kit(macro_libs)
read_lef $kit(tech_lef) {*}[lrange $kit(cell_lefs) 0 1] {*}$kit(macro_lefs)
flow_source flow/common/layer_rc.tcl
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One module a file, so the other modules are found in the RTL folder by name.
if {$level eq "l15"} {
    # The banks are hardened apart and timed later by their own views.
    read_rtl -top l15 -blackbox l15_bank -library_dir $rtl_dir $rtl_dir/l15_pkg.sv $rtl_dir/l15.sv
} else {
    read_rtl -top l15_bank -library_dir $rtl_dir $rtl_dir/l15_pkg.sv $rtl_dir/l15_bank.sv
}

# Registers keep the names and values of the RTL, so that the sign-off's
# register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of eight bits and more get a clock gate beside those of the RTL.
set_clock_gating -cells $kit(clock_gate) -min_bits 8

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Their flops must stay off the scan chains; the stitch and the layout check
# read this list. Module instances carry no module name in the queries, so
# the instance names come from the RTL text and are found in the hierarchy.
set sync_names {}
foreach path [glob $rtl_dir/*.sv] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match module name} [regexp -all -inline {\m(l15_sync|l15_sync_reset)\s+(\w+)\s*\(} $text] {
        dict set sync_names $name $module
    }
}
set sync_file [open $output/1_synth.sync w]
dict for {name module} $sync_names {
    foreach cell [get_cells -hierarchical -quiet *$name] {
        set full [get_full_name $cell]
        if {[get_property $cell ref_name] eq "module" && [lindex [split $full .] end] eq $name} {
            puts $sync_file "$full $module"
        }
    }
}
close $sync_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort high

write_netlist $output/1_synth.v
report_results                > $output/reports/synth_results.rpt
report_cell_usage             > $output/reports/synth_cells.rpt
report_estimate -path_count 4 > $output/reports/synth_paths.rpt
