# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing of the signal layers
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage

set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports

# The derived technology keeps the kit's Pad layer above M7. Track
# assignment crashes on a routing layer without tracks, so Pad gets tracks,
# though nothing is routed on it (no cut layer joins it to M7). They take
# M7's pattern: the kit's (0.080 um from 0.116) adds a fifth of new lines
# in x and in y to every worker's routing grid. On run 14's global routes
# (14 threads) the first pass with M7's pattern went from 30% to 40% of its
# workers in 10:36 against 12:32 with the kit's (which shared the machine
# with light jobs for the first minutes of that span), and its violation
# counts agreed within 0.5% (runs/14_router_time.rst).
set pad [[ord::get_db_tech] findLayer Pad]
if {$pad ne "NULL" && [[ord::get_db_block] findTrackGrid $pad] eq "NULL"} {
    make_tracks Pad -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
}

routing_layers
lift_top_layer_rules

# Worker times
# One line per router worker with its box, time and violation counts, to
# find the clips that hold up each pass.
set_debug_level DRT autotuner 1

detailed_route -output_drc [file join $reports detail_route_drc.rpt] -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
restore_top_layer_rules

save_stage
