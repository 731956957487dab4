# ============================================================================
# hold_census.tcl
# Hold buffers of a routed level, by class and stage
# ============================================================================

# STAGE_HOOK names the layout tool's hook, as the stage rules set it, for
# the flow's extraction.
foreach name {LEVEL THREADS CENSUS_BUILD CENSUS_OUTPUT STAGE_HOOK} {
    if {![info exists ::env($name)]} {
        error "hold_census: $name is not set"
    }
}
set level   $::env(LEVEL)
set source  $::env(CENSUS_BUILD)
set build   $source/$level
set output  $::env(CENSUS_OUTPUT)

# The records go to a side file until the last line, so that a session that
# stops leaves no file that looks whole.
set records [open $output.partial w]
puts $records "level\t$level"
puts $records "build\t[file dirname [file normalize $source/kit]]"

set stages {4_1_clock_tree 5_1_global_route 5_2_route 5_3_eco}
set routed 6_final

# ----------------------------------------------------------------------------
# Stage of each buffer
# ----------------------------------------------------------------------------

# A session holds one database at a time, so each stage is read alone and
# cleared again before the libraries are read.
set present [dict create]
foreach stage $stages {
    read_db $build/$stage.odb
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict lappend present [$inst getName] $stage
            incr count
        }
    }
    puts $records "stage_total\t$stage\t$count"
    ord::clear
}

# ----------------------------------------------------------------------------
# Views and the routed level
# ----------------------------------------------------------------------------

source $source/kit/kit.tcl
puts $records "hold_list\t[join $kit(hold_buffers) ,]"
set_thread_count $::env(THREADS)

define_corners slow fast
foreach corner {slow fast} {
    foreach flavour {L R SL} {
        foreach lib $kit(libs,$corner,$flavour) {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $kit(macro_libs) {
        read_liberty -corner $corner $lib
    }
    if {$level eq "l15"} {
        read_liberty -corner $corner $source/l15_bank/views/l15_bank_$corner.lib
    }
}
read_db $build/$routed.odb

lassign $kit(layers,$level) low high
lassign $kit(clock_layers,$level) clock_low clock_high
set_routing_layers -signal $low-$high -clock $clock_low-$clock_high
source flow/common/layer_rc.tcl
source $::env(STAGE_HOOK)
foreach step {use_extraction_rules extract_for_timing} {
    if {![llength [info procs $step]]} {
        error "hold_census: $::env(STAGE_HOOK) defines no $step"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The layout reads the constraints without SIGNOFF_MODE, which leaves the
# scan enable free, so that the scan paths are timed for hold as the
# repair saw them.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1

# The port budgets count from a register's clock pin chosen while the
# constraints are read. Each port's pin is kept, since a port's launch or
# capture is the clock's arrival there.
set reference_pins [dict create]
proc note_reference {arguments} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
        return
    }
    set pin [get_full_name [lindex $arguments $at+1]]
    foreach port [lindex $arguments end] {
        dict set ::reference_pins [get_full_name $port] $pin
    }
}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::census_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        note_reference $args
        uplevel 1 [list ::census_COMMAND {*}$args]
    }]
}
set failed [catch {read_sdc constraints/$level.sdc} message]
foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::census_$command ::$command
}
if {$failed} {
    error $message
}
set_propagated_clock [all_clocks]

# Launch arrivals are read on the rising edge alone.
if {[llength [all_registers -fall_clock [all_clocks] -cells]] || [llength [all_registers -level_sensitive -cells]]} {
    error "hold_census: the level has falling-edge registers or latches"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Register and scan cell masters
set block [ord::get_db_block]
set register_masters [dict create]
foreach cell [all_registers -cells] {
    dict set register_masters [get_property $cell ref_name] 1
}
set scan_masters [dict create]
foreach master $kit(scan_cells) {
    dict set scan_masters $master 1
}

# Chains run through non-inverting buffers, the repair's and others such as
# the port buffers. Inverters are logic of the netlist and end a chain.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Input or output net of a single-input cell
proc signal_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc instance_of {pin} {
    return [string range $pin 0 [string last / $pin]-1]
}

# Kinds: port, register, scan_input, logic, partition, sram.
proc pin_kind {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[$master getName] eq "l15_bank" ? "partition" : "sram"}]
    }
    if {[dict exists $::register_masters [$master getName]]} {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [dict exists $::scan_masters [$master getName]]} {
            return scan_input
        }
        return register
    }
    return logic
}

# {kind pin} of the first driver before the buffers
proc trace_back {inst} {
    while 1 {
        set net [signal_net $inst 0]
        if {$net eq "NULL"} {
            return [list none [$inst getName]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName]]
        }
        if {![is_buffer [$driver getInst]]} {
            return [list [pin_kind $driver] [pin_name $driver]]
        }
        set inst [$driver getInst]
    }
}

# {kind pin} of every load past the buffers behind a net
proc trace_forward {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[info exists ::ends_of($key)]} {
        return $::ends_of($key)
    }
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer [$iterm getInst]]} {
            lappend ends {*}[trace_forward [signal_net [$iterm getInst] 1]]
        } else {
            lappend ends [list [pin_kind $iterm] [pin_name $iterm]]
        }
    }
    set ::ends_of($key) [lsort -unique $ends]
    return $::ends_of($key)
}

# Classes, first match: scan when every end is a scan input; partition or
# sram when the start is such a pin or every end is; inputs when the start
# is an input port; outputs when every end is an output port; reg_to_reg
# for the rest.
proc every_end {ends kind} {
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        if {[lindex $end 0] ne $kind} {
            return 0
        }
    }
    return 1
}

proc classify {start_kind ends} {
    if {[every_end $ends scan_input]} {
        return scan
    }
    foreach kind {partition sram} {
        if {$start_kind eq $kind || [every_end $ends $kind]} {
            return $kind
        }
    }
    if {$start_kind eq "port"} {
        return inputs
    }
    if {[every_end $ends port]} {
        return outputs
    }
    return reg_to_reg
}

# Port buses, and groups with the core numbers folded too
proc port_bus {name} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc port_group {name} {
    regsub -all {[0-9]+} [port_bus $name] N name
    return $name
}

proc listed {items} {
    return [expr {[llength $items] ? [join $items ,] : "-"}]
}

# ----------------------------------------------------------------------------
# Buffers and their padded pins
# ----------------------------------------------------------------------------

set buffers {}
set end_kind [dict create]
set end_classes [dict create]
set end_inputs [dict create]
set reused 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    lappend buffers $name
    lassign [trace_back $inst] start_kind start_pin
    set ends [trace_forward [signal_net $inst 1]]
    set class [classify $start_kind $ends]

    # The first stage that holds the name inserted it. A name that leaves
    # and comes back was reused by a later repair, which the count notes.
    set seen [expr {[dict exists $present $name] ? [dict get $present $name] : {}}]
    set stage [expr {[llength $seen] ? [lindex $seen 0] : "none"}]
    set first [lsearch -exact $stages $stage]
    if {$first >= 0 && [llength $seen] != [llength $stages] - $first} {
        incr reused
    }

    set groups [lsort -unique [lmap end $ends { port_group [lindex $end 1] }]]
    set group [expr {$class eq "outputs" && [llength $groups] == 1 ? [lindex $groups 0] : "-"}]
    set kinds [join [lsort -unique [lmap end $ends { lindex $end 0 }]] ,]
    set buses {}
    foreach end $ends {
        if {[lindex $end 0] eq "port"} {
            lappend buses [port_bus [lindex $end 1]]
        }
    }
    puts $records [join [list buffer $name [[$inst getMaster] getName] $class $stage $start_kind $start_pin \
        [expr {$kinds eq "" ? "-" : $kinds}] [llength $ends] $group [listed [lsort -unique $buses]]] \t]
    foreach end $ends {
        lassign $end kind pin
        dict set end_kind $pin $kind
        dict set end_classes $pin $class 1
        if {$class eq "inputs"} {
            dict set end_inputs $pin [port_bus $start_pin] 1
        }
    }
}
puts $records "reused_names\t$reused"
puts "hold_census: [llength $buffers] buffers, [dict size $end_kind] padded pins"

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------

# A hop joins the launch flop to the SI pin; one that leaves the flop
# through an inverter counts from that flop.
proc clock_net {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return ""
}

proc launch_register {pin} {
    set inst [$::block findInst [instance_of $pin]]
    while {$inst ne "NULL" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lassign [trace_back_inverters $inst] kind pin
        if {$kind ne "logic"} {
            return [expr {$kind eq "register" ? $pin : ""}]
        }
        set inst [$::block findInst [instance_of $pin]]
    }
    return ""
}

# {kind pin} of the driver of a cell's input
proc trace_back_inverters {inst} {
    set net [signal_net $inst 0]
    if {$net eq "NULL"} {
        return {none ""}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [pin_kind $iterm] [pin_name $iterm]]
        }
    }
    return {none ""}
}

set hops [dict create]
foreach inst_name $buffers {
    set inst [$block findInst $inst_name]
    lassign [trace_back $inst] start_kind start_pin
    set ends [trace_forward [signal_net $inst 1]]
    if {[classify $start_kind $ends] ne "scan"} {
        continue
    }
    if {$start_kind eq "logic"} {
        set start_pin [launch_register $start_pin]
    } elseif {$start_kind ne "register"} {
        set start_pin ""
    }
    if {$start_pin eq ""} {
        continue
    }
    set launch [clock_net [instance_of $start_pin]]
    foreach end $ends {
        set capture [clock_net [instance_of [lindex $end 1]]]
        dict set hops [list $start_pin [lindex $end 1]] [expr {$launch ne "" && $capture ne "" && $launch ne $capture}]
    }
}
dict for {hop different} $hops {
    puts $records "hop\t[join $hop \t]\t$different"
}

# ----------------------------------------------------------------------------
# Timing at the padded pins
# ----------------------------------------------------------------------------

# Early or late arrival of the rising clock at a pin
proc clock_arrival {pin clock side scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $clock]]
    if {![regexp $pattern $text -> early late]} {
        return ""
    }
    return [expr {$side eq "early" ? $early : $late}]
}

# The launch counts from the register's clock pin, which precedes the
# startpoint in the path, or from a port's reference pin.
proc launch_arrival {end scene} {
    set start [get_property $end startpoint]
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    set clock [get_name $clock]
    if {[get_property $start is_port]} {
        set name [get_full_name $start]
        if {![dict exists $::reference_pins $name]} {
            return ""
        }
        return [clock_arrival [sta::find_pin [dict get $::reference_pins $name]] $clock early $scene]
    }
    set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
    set at [lsearch -exact $pins [get_full_name $start]]
    if {$at < 0 || $at + 1 >= [llength $pins]} {
        return ""
    }
    set clock_pin [sta::find_pin [lindex $pins $at+1]]
    if {$clock_pin eq "NULL" || ![get_property $clock_pin is_clock]} {
        return ""
    }
    return [clock_arrival $clock_pin $clock early $scene]
}

# Worst hold path at a corner to a padded pin, or through it where the pin
# is logic: slack, start, end and capture minus launch. Pins are found by
# their names as they stand, since brackets would act as patterns in
# get_pins.
proc worst_hold {name scene} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "hold_census: no pin $name"
    }
    set ends [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        set ends [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {- - - -}
    }
    set slack   [format %.2f [sta::time_sta_ui [$worst slack]]]
    set start   [get_full_name [get_property $worst startpoint]]
    set finish  [get_full_name [get_property $worst endpoint]]
    set capture [sta::time_sta_ui [$worst target_clk_delay]]
    set launch  [launch_arrival $worst $scene]
    set skew    [expr {$launch eq "" ? "-" : [format %.2f [expr {$capture - $launch}]]}]
    return [list $slack $start $finish $skew]
}

proc measure {state {scene fast}} {
    set result [dict create]
    dict for {pin kind} $::end_kind {
        dict set result $pin [worst_hold $pin $scene]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts $::records [format "worst\t%s\t%.2f" $state $worst]
    puts "hold_census: $state measured, worst hold at $scene [format %.1f $worst] ps"
    return $result
}

# Routed, as the flow extracts it. The extraction rules also steer the
# estimates below, as in the routed stages of the flow.
use_extraction_rules
extract_for_timing
set timing_routed [measure routed]
puts $records "parasitics\trouted\textraction of the routed wires (extract_for_timing)"

# With the buffers, estimated from placement as the state below
estimate_parasitics -placement
set timing_after [measure after]
puts $records "parasitics\tafter\testimate_parasitics -placement, with the extraction rules set"

# Without the buffers: each is taken out and its input net joined to its
# loads, so that every pin that it padded stays in place. The flow marks
# them dont-touch, which only this session lifts.
foreach name $buffers {
    [$block findInst $name] setDoNotTouch 0
}
remove_buffers [lmap name $buffers { get_cells $name }]
set left 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr left
    }
}
if {$left} {
    error "hold_census: $left hold buffers stayed after remove_buffers"
}
estimate_parasitics -placement
set timing_before [measure before]

# The repair pads hold at both corners, so the slow one is kept too.
set timing_before_slow [measure before_slow slow]
puts $records "parasitics\tbefore\testimate_parasitics -placement, with the extraction rules set, after remove_buffers of [llength $buffers] buffers"

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

dict for {pin kind} $end_kind {
    lassign [dict get $timing_routed $pin] routed_slack routed_start routed_end routed_skew
    lassign [dict get $timing_after $pin] after_slack
    lassign [dict get $timing_before $pin] before_slack before_start before_end before_skew
    lassign [dict get $timing_before_slow $pin] slow_slack
    set inputs [expr {[dict exists $end_inputs $pin] ? [lsort [dict keys [dict get $end_inputs $pin]]] : {}}]
    puts $records [join [list end $pin $kind [join [dict keys [dict get $end_classes $pin]] ,] \
        $routed_slack $routed_skew $after_slack $before_slack $before_skew $slow_slack $before_start $before_end \
        [listed $inputs]] \t]
}
close $records
file rename -force $output.partial $output
puts "hold_census: wrote $output"
