# ============================================================================
# open.tcl
# Libraries, views and saved stages of one level
# ============================================================================

# Sourced by every stage script; the make rules set LEVEL and THREADS.

set level   $::env(LEVEL)
set build   build/$level
set threads $::env(THREADS)

source build/kit/kit.tcl
source flow/common/margins.tcl
source flow/$level/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The placement works at the slow corner. Every Vt is loaded so that the
# repairs can move cells between them; SLVT stays barred unless a stage sets
# slvt_free, and the report holds its share to the cap. From the clock tree
# on, the slow and fast corners share one session, so that a hold repair at
# the fast one sees what it costs setup at the slow one.
proc read_libraries {roles} {
    global kit level
    set scene {}
    if {[llength $roles] > 1} {
        define_corners {*}$roles
    }
    foreach role $roles {
        if {[llength $roles] > 1} {
            set scene [list -corner $role]
        }
        foreach tag {L R SL} {
            foreach lib $kit(libs,$role,$tag) {
                read_liberty {*}$scene $lib
            }
        }
        foreach lib $kit(macro_libs) {
            read_liberty {*}$scene $lib
        }
        if {$level eq "l15"} {
            read_liberty {*}$scene build/l15_bank/views/l15_bank_$role.lib
        }
    }
}

proc read_physical {} {
    global kit level
    read_lef -tech $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
        read_lef -library $lef
    }
    if {$level eq "l15"} {
        read_lef -library build/l15_bank/views/l15_bank.lef
    }
}

# Restrictions and wire values that every stage needs after reading.
proc apply_restrictions {} {
    global kit level
    set_dont_use $kit(dont_use)
    if {![info exists ::slvt_free] || !$::slvt_free} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
    lassign $kit(layers,$level) low high
    lassign $kit(clock_layers,$level) clock_low clock_high
    set_routing_layers -signal $low-$high -clock $clock_low-$clock_high
    source flow/common/layer_rc.tcl

    # Settings of the layout tool itself stand with its command line.
    if {[info exists ::env(STAGE_HOOK)]} {
        source $::env(STAGE_HOOK)
    }
}

# Hold repair draws from the kit's hold buffers alone, all of them RVT. The
# HB delay cells fall under the fractional-drive bar and are freed only here,
# and every other buffer is barred for the call.
proc with_hold_buffers {body} {
    global kit
    set barred {}
    foreach cell [get_lib_cells {*/BUF* */HB*}] {
        if {[get_name $cell] ni $kit(hold_buffers) && ![get_property $cell dont_use]} {
            lappend barred $cell
        }
    }
    set freed [get_lib_cells [lmap name $kit(hold_buffers) { string cat */ $name }]]
    set_dont_use $barred
    unset_dont_use $freed
    catch {uplevel 1 $body} message options
    unset_dont_use $barred

    # Later setup repair would size them off the list, to SLVT too.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach name $kit(hold_buffers) {
        if {$name in $kit(dont_use)} {
            set_dont_use [get_lib_cells */$name]
        }
    }
    return -options $options $message
}

# Setup repair. The tool's setup repair ends with a hold pass of its own on
# the ends that it made worse, and that pass takes any buffer: in release
# 1.1 it put 30 BUFx4 among the bank's hold buffers. No option of the call
# stops the pass (a hold margin of -1 ns and leaving out the finish were
# tried), so its buffers go onto the kit's strongest hold buffer at once,
# and stay there as the hold repair's own do.
proc repair_setup {args} {
    global kit
    repair_timing -setup {*}$args
    set target [lsearch -inline -glob $kit(hold_buffers) BUF*]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] getName] ni $kit(hold_buffers)} {
            replace_cell [$inst getName] $target
            incr moved
        }
        $inst setDoNotTouch 1
    }
    puts "hold cells: $moved placed by setup repair moved onto $target"
}

# Hold repair on a routed level where the fast corner misses the margin; the
# touched nets are routed and extracted again.
proc repair_hold_on_routes {hold_margin drc_report args} {
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    if {$hold >= $hold_margin} {
        return
    }
    puts [format "hold: %.1f ps at fast against a margin of %.1f ps" $hold $hold_margin]
    global_route -start_incremental
    with_hold_buffers {
        repair_hold $hold_margin {*}$args
    }
    join_load_groups
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report
    extract_for_timing
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Every query of the constraints must find something; a name that matches
# nothing stops the stage instead of leaving a path unconstrained.
proc read_constraints {} {
    global level
    if {[info exists ::stage_key]} {
        set_stage_estimates $::stage_key $level
    }
    # A second reading keeps the latencies that the first one set on the
    # registers, clock gates and partitions for the tree to come, and every
    # register behind them would stay ideal through the tree stage's
    # repairs: 12,958 clock pins at the top in release 1.0.
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [all_clocks]]} {
        unset_clock_latency [all_clocks]
        set planned [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical *u_cell/CLK] \
            [get_pins -quiet u_bank*/clk]]
        if {[llength $planned]} {
            unset_clock_latency $planned
            foreach clock [all_clocks] {
                unset_clock_latency -clock $clock $planned
            }
        }
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc constraints/$level.sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }

    # The database keeps no propagated clocks; a stage behind the tree sets
    # clock_tree_built before it opens, which also moves the port budgets to
    # the tree's mean arrival.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# CORNER picks the libraries of a session, the slow corner by default; a
# stage may name several corners instead.
proc open_stage {name {roles ""}} {
    global build
    if {$roles eq ""} {
        set roles [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    }
    read_libraries $roles
    read_db $build/$name.odb
    read_constraints
    apply_restrictions
}

# New buffers and tie cells join the supplies before each save. The DEF and
# the netlist serve the open tools, which cannot read the database.
proc save_stage {name} {
    global build
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db      $build/$name.odb
    write_def     $build/$name.def
    write_verilog $build/$name.v
}

# The one instance of a macro whose name matches a pattern.
proc macro_instance {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Buffers and inverters outside every placement group whose loads all stand
# in one group join it, at the middle of their loads. A region keeps other
# cells out, so the legalizer would otherwise leave them outside its edge:
# the fill buffer's beat registers met 88 ps of clock slew at the typical
# corner behind a leaf buffer 47 um away.
proc join_load_groups {} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set group ""
        set loads {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} {
                continue
            }
            if {[$load getGroup] eq "NULL" || ($group ne "" && [$load getGroup] ne $group)} {
                set group ""
                break
            }
            set group [$load getGroup]
            lappend loads [$load getLocation]
        }
        if {$group eq ""} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap at $loads { lindex $at 0 }]] / double([llength $loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap at $loads { lindex $at 1 }]] / double([llength $loads]))}]
        $inst setLocation $x $y
        $group addInst $inst
        incr joined
    }
    puts "groups: $joined buffers joined the placement group of their loads"
}

# Instances of l15_sync and l15_sync_reset, as synthesis listed them.
proc read_synchronizers {} {
    set ::synchronizers {}
    set channel [open $::build/1_synth.sync]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            lappend ::synchronizers [lindex $line 0]
        }
    }
    close $channel
}

proc is_synchronizer {name} {
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
            return 1
        }
    }
    return 0
}
