# -----------------------------------------------------------------------------
# repair_design.tcl : slew, capacitance and fanout repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage
read_flow_constraints
set_parasitic_estimates
routing_layers
set_dont_use [dont_use_cells]
estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
report_design_area

save_stage
