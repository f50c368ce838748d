# -----------------------------------------------------------------------------
# fill.tcl : filler cells in every row gap
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage

# Fillers carry only the M1 rails, so they go in after routing without
# touching a wire. Taps stay where tapcell put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
