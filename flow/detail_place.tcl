# -----------------------------------------------------------------------------
# detail_place.tcl : legalization and placement check
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
load_stage

place_output_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# every cell on a rail of a connected grid
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

save_stage
