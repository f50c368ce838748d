# -----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, tracks, macros, pins and blockages
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_technology
read_slow_libraries
read_verilog $::env(INPUT)
link_design $::env(TOP)

# =============================================================================
# Outline
# =============================================================================

# Unless given, the core is sized by the plan's rule: macro area plus the
# synthesized cell area, divided by the utilization, at the given aspect.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
} else {
    set area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]
    set height [expr {sqrt($area / $::env(CORE_ASPECT))}]
    set width [expr {$height * $::env(CORE_ASPECT)}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Width is a whole number of sites. Height and the margin are whole numbers
# of 2.16 um, the least common multiple of the row height (0.27) and the M4
# pitch (0.048), so that macros flush with a core edge keep their pins on M4
# tracks. The margin keeps the outer rails and their vias inside the die.
set site_width 0.054
set height_step 2.16
set margin $height_step
set core_width  [expr {round($width / $site_width) * $site_width}]
set core_height [expr {round($height / $height_step) * $height_step}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# =============================================================================
# Tracks
# =============================================================================

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# M2 has seven tracks in each 0.27 um row, not a uniform pitch.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# =============================================================================
# Macros, pins and blockages
# =============================================================================

source [file join [file dirname [info script]] place_macros.tcl]

save_stage
