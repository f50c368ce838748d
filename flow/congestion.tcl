# -----------------------------------------------------------------------------
# congestion.tcl : trial global route of the placed design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage
read_func_constraints
set_parasitic_estimates
routing_layers

# the kit's own global route adjustment
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set dir [file dirname $::env(OUTPUT)]
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $dir/congestion_markers.rpt

estimate_parasitics -global_routing
set handle [open $::env(OUTPUT) w]
puts $handle [format "grt_wns_ps        %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "grt_tns_ps        %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
