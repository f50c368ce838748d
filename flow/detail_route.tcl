# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing of the signal layers
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage

set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports

# The derived technology keeps the kit's Pad layer above M7. Track
# assignment crashes on a routing layer without tracks, so Pad gets the
# kit's pattern, though nothing is routed on it.
set pad [[ord::get_db_tech] findLayer Pad]
if {$pad ne "NULL" && [[ord::get_db_block] findTrackGrid $pad] eq "NULL"} {
    make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

routing_layers
lift_top_layer_rules
detailed_route -output_drc [file join $reports detail_route_drc.rpt] -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
restore_top_layer_rules

save_stage
