# -----------------------------------------------------------------------------
# corners.tcl : slow and fast corners, slack and Vt summaries
# -----------------------------------------------------------------------------

# The macros have one view, read into both corners; their 10% derate in the
# SDC covers the spread.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
}

proc load_corner_stage {} {
    read_corner_libraries
    read_db $::env(INPUT)
}

# The flattened netlist keeps its hierarchy's slashes inside instance and
# net names, and read_spef takes the SPEF divider as hierarchy, so it found
# under a tenth of the nets. The SPEF's divider is changed to | and the file
# is read with that divider, once for each corner.
proc read_flat_spef {spef} {
    exec sed -i {1,40s/^\*DIVIDER \/$/*DIVIDER |/} $spef
    sta::set_path_divider |
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    sta::set_path_divider /
}

# RC from the routed wires, written to the SPEF and read for both corners
proc extract_routed_parasitics {spef} {
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_flat_spef $spef
}

# one line a corner: setup and hold WNS and TNS in ps
proc slack_summary {label} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        lappend lines [format "%-22s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f" \
            $label $corner {*}$values]
    }
    return [join $lines \n]
}

proc vt_summary {} {
    array set count {L 0 R 0 SL 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { incr count($vt) }
    }
    return [format "cells %d  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" $cells \
        [expr {100.0 * $count(L) / $cells}] [expr {100.0 * $count(R) / $cells}] [expr {100.0 * $count(SL) / $cells}]]
}
