# -----------------------------------------------------------------------------
# global_place.tcl : port buffers and timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage
read_flow_constraints
set_parasitic_estimates
routing_layers
set_dont_use [dont_use_cells]

# The buffers that ABC put in are removed, so that timing-driven placement
# and repair choose their own.
remove_buffers

# Every switching port gets a buffer of its own. buffer_ports leaves out
# inputs under case analysis, so scan_en is buffered by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer

set mode [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$mode -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_stage
