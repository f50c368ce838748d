# -----------------------------------------------------------------------------
# common.tcl : libraries, parasitics and database helpers for every stage
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_technology {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
}

proc read_slow_libraries {} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

proc load_stage {} {
    read_slow_libraries
    read_db $::env(INPUT)
}

# Cells added since the grid was built (buffers, taps, scan flops) take their
# supplies from the stored global connection rules.
proc save_stage {} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} { global_connect }
    write_db $::env(OUTPUT)
}

# Signal wires take the platform's fitted RC. Clock wires are estimated on M5,
# because the platform's clock figure (51 ohm/um) is far above M5's 19.
proc set_parasitic_estimates {} {
    source $::env(SET_RC)
    set_wire_rc -clock -layer M5
}

proc read_func_constraints {} {
    read_sdc $::env(SDC_FUNC)
}

# Placement and repair read func.sdc with scan_en left free, so that its
# 30,000 loads get a buffer tree and shift paths are repaired too; the
# sign-off modes hold it by case analysis.
proc read_flow_constraints {} {
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
}

# With M8 and M9 gone, the derived stack has Pad right above M7 and no cut
# layer between. For a guide on a rect-only or right-way-only layer, track
# assignment takes the default via to the layer above, which M7 lacks, and
# stops with a segmentation fault. Signals and the clock therefore route on
# M2 to M6 (MAX_ROUTING_LAYER), which has V6 above it, and M7 carries the
# grid's straps only. Should the top routing layer have no cut layer above
# it, its two rules are lifted while the detailed router runs and set back
# before the database is saved; the router may then jog that layer in the
# wrong direction, which the sign-off routing check judges against the full
# rules (run 18, with signals on M7: 13,960 Rect_Only markers on M7).
proc top_layer_has_cut_above {} {
    set layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
    set upper [$layer getUpperLayer]
    return [expr {$upper ne "NULL" && [$upper getType] eq "CUT"}]
}

proc lift_top_layer_rules {} {
    set layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
    set ::top_layer_rules [list [$layer isRectOnly] [$layer isRightWayOnGridOnly]]
    if {[top_layer_has_cut_above]} { return }
    puts "lift_top_layer_rules: no cut layer above $::env(MAX_ROUTING_LAYER); its rect-only and right-way rules are lifted"
    $layer setRectOnly 0
    $layer setRightWayOnGridOnly 0
}

proc restore_top_layer_rules {} {
    set layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
    lassign $::top_layer_rules rect_only right_way
    $layer setRectOnly $rect_only
    $layer setRightWayOnGridOnly $right_way
}

proc routing_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock M4-$::env(MAX_ROUTING_LAYER)
}

# DONT_USE_CELLS as lib cells, for the resizer
proc dont_use_cells {} {
    set cells {}
    foreach pattern $::env(DONT_USE_CELLS) {
        foreach cell [get_lib_cells -quiet */$pattern] { lappend cells $cell }
    }
    return $cells
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc um {value} { return [ord::microns_to_dbu $value] }
