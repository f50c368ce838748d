# -----------------------------------------------------------------------------
# eco.tcl : timing ECO round on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corner_stage
set ::clock_tree_built 1
read_func_constraints
routing_layers
set_dont_use [dont_use_cells]

set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set block [ord::get_db_block]

# Existing nets take the final stage's extracted parasitics, and new nets
# the flow's wire RC. Extracting here would drop the router's patches.
set_parasitic_estimates
read_flat_spef [file rootname $::env(INPUT)].spef
set summary [list [slack_summary "before"]]

# DEF and netlist of the sign-off database, written before any extraction
proc write_views {} {
    set stem [file rootname $::env(OUTPUT)]
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_def $stem.def
    write_verilog -remove_cells $physical $stem.v
}

set violations 0
foreach corner {slow fast} {
    foreach side {max min} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} { incr violations }
    }
}

# Pins over their slew limit at the slow corner, from the checker's report.
# A line that names a violation and does not parse stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            error "eco: slew report line not parsed: $line"
        }
        lappend pins $pin
    }
    return $pins
}
# Slower Vt of the same footprint for hold, or "" when there is none or the
# cell is a flop, latch or clock gate.
proc slower_vt {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { return "" }
    set name [$cell name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} { return "" }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavor]} { return "" }
    set slower [expr {$flavor eq "SL" ? "L" : "R"}]
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]]} {
        return ${base}_ASAP7_75t_$slower
    }
    return ""
}

# Output pin of the register that launches a path, or "".
proc launch_flop {end} {
    foreach pin [lrange [[$end path] pins] 1 end] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} { return "" }
        if {[regexp {^(SDF|DFF)} [[$inst liberty_cell] name]] && [$pin is_driver]} { return [get_full_name $pin] }
    }
    return ""
}

# Slower Vt of the same footprint for a flop, or "".
proc flop_slower_vt {inst} {
    set name [[$inst liberty_cell] name]
    if {![regexp {^((SDF|DFF).*)_ASAP7_75t_(SL|L)$} $name -> base kind flavor]} { return "" }
    set slower [expr {$flavor eq "SL" ? "L" : "R"}]
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]]} { return ${base}_ASAP7_75t_$slower }
    return ""
}

# Driver pins of a path's data part, from the endpoint back to the launching
# register; the clock network behind it is left out.
proc data_drivers {end} {
    set drivers {}
    foreach pin [lrange [[$end path] pins] 1 end] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} break
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst liberty_cell] name]]} break
        if {[$pin is_driver]} { lappend drivers $pin }
    }
    return $drivers
}

set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins over their slew limit at the slow corner"
if {[llength $slew_pins]} { incr violations }

# Faster Vt of the same footprint, or "" when there is none or the cell is a
# flop, latch or clock gate.
proc faster_vt {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { return "" }
    set name [$cell name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} { return "" }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} { return "" }
    foreach faster [expr {$flavor eq "R" ? {SL L} : {SL}}] {
        if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$faster]]} {
            return ${base}_ASAP7_75t_$faster
        }
    }
    return ""
}

# =============================================================================
# Edit
# =============================================================================

# Vt swap: the routed wires and pin shapes stay as they are, and only the
# cells' implants change, so the extracted parasitics still hold. Flops,
# latches and clock gates keep their Vt, to leave hold and the tree alone.
if {$violations && $::env(ECO_REPAIR) == 1} {
    set swapped 0
    for {set round 0} {$round < 6} {incr round} {
        set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max [expr {$::env(SETUP_MARGIN_PS) / 1000.0}] -corner slow]
        set cells {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL"} continue
                set faster [faster_vt $inst]
                if {$faster ne ""} { dict set cells [get_full_name $inst] $faster }
            }
        }
        # The drivers of pins over their slew limit take a faster Vt too.
        foreach name [slew_violators] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
                set inst [$driver instance]
                set faster [faster_vt $inst]
                if {$faster ne ""} { dict set cells [get_full_name $inst] $faster }
            }
        }
        set count 0
        dict for {name faster} $cells {
            replace_cell $name $faster
            incr count
        }
        puts "eco: round $round, [llength $ends] endpoints, $count cells to a faster Vt"
        incr swapped $count
        if {$count == 0} break
    }
    puts "eco: $swapped cells to a faster Vt"

    # Hold: on each path that misses hold at the fast corner, the data path
    # cell or launching flop with the most setup slack through it moves to a
    # slower Vt of the same footprint (SL to L, L to R), if that slack is at least
    # ECO_HOLD_SETUP_GUARD_PS. One cell a path in each round. A path's pins
    # are read before any other search: a path end dies with the next one
    # (OpenSTA stopped in Path::vertex on run 19 when it was kept).
    set slowed 0
    for {set round 0} {$round < 8 && $::env(ECO_HOLD_SETUP_GUARD_PS) ne "off"} {incr round} {
        set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0 -corner fast]
        set candidates {}
        foreach end $ends {
            lappend candidates [concat [lmap pin [data_drivers $end] { get_full_name $pin }] \
                [list [launch_flop $end]]]
        }
        set cells {}
        array unset slack_of
        foreach names $candidates {
            set best ""
            set best_slack -1e9
            foreach name $names {
                if {$name eq ""} continue
                set pin [get_pins $name]
                set inst [$pin instance]
                set slower [slower_vt $inst]
                # The launching flop is a candidate too (most of run 19's
                # misses had no data cell to slow); it also ends paths, so
                # the setup slack at its D pin needs the same guard.
                if {$slower eq ""} {
                    set slower [flop_slower_vt $inst]
                    foreach dpin [get_pins -quiet [get_full_name $inst]/D] {
                        set to [find_timing_paths -path_delay max -to $dpin -corner slow \
                            -group_path_count 1 -endpoint_path_count 1]
                        if {[llength $to] && [sta::time_sta_ui [[lindex $to 0] slack]] < $::env(ECO_HOLD_SETUP_GUARD_PS)} {
                            set slower ""
                        }
                    }
                }
                if {$slower eq ""} continue
                if {![info exists slack_of($name)]} {
                    set through [find_timing_paths -path_delay max -through $pin -corner slow \
                        -group_path_count 1 -endpoint_path_count 1]
                    set slack_of($name) [expr {[llength $through] ? [sta::time_sta_ui [[lindex $through 0] slack]] : 1e9}]
                }
                if {$slack_of($name) > $best_slack} {
                    set best_slack $slack_of($name)
                    set best [list [get_full_name $inst] $slower]
                }
            }
            if {$best ne "" && $best_slack >= $::env(ECO_HOLD_SETUP_GUARD_PS)} {
                dict set cells {*}$best
            }
        }
        dict for {name slower} $cells { replace_cell $name $slower }
        puts "eco: hold round $round, [llength $ends] endpoints, [dict size $cells] cells to a slower Vt"
        incr slowed [dict size $cells]
        if {[dict size $cells] == 0} break
    }
    puts "eco: $slowed cells to a slower Vt for hold"
    puts "eco: [llength [slew_violators]] pins over their slew limit at the slow corner after the swap"
    lappend summary [slack_summary "after Vt swap"]
    puts [vt_summary]
    save_stage
    write_views
} elseif {$violations && $::env(ECO_REPAIR) == 2} {
    array set master_of {}
    array set place_of {}
    foreach inst [$block getInsts] {
        set master_of([$inst getName]) [[$inst getMaster] getName]
        set place_of([$inst getName]) [$inst getLocation]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
        -max_passes $::env(REPAIR_MAX_PASSES)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of every net on a new, resized or moved cell are routed again.
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]
                && $place_of($name) eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
        }
    }
    puts "eco: wires of $touched nets removed"
    global_route -end_incremental

    lift_top_layer_rules
    detailed_route -output_drc [file join $reports eco_drc.rpt] -droute_end_iter $::env(ECO_DRT_END_ITERATION) -verbose 1
    restore_top_layer_rules
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # saved before extraction, which drops the router's patches
    save_stage
    write_views
    extract_routed_parasitics [file join $reports eco.spef]
    lappend summary [slack_summary "after"]
} else {
    if {$violations} {
        puts "eco: ECO_REPAIR is 0, $violations corner and side pairs fail, nothing edited"
    } else {
        puts "eco: no setup or hold violation at either corner, nothing edited"
    }
    save_stage
    write_views
}

set handle [open [file join $reports eco.rpt] w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
