# -----------------------------------------------------------------------------
# tapcell.tcl : well taps and end caps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage

# Rows are cut 2 um around every macro, which is its halo. Taps every 25 um
# keep each cell well inside the 30 um the kit allows.
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage
