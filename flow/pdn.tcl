# -----------------------------------------------------------------------------
# pdn.tcl : power grid on M1 to M7
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================

define_pdn_grid -name core

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
# M6 carries the south-east stores' current east and west (Power grid trials
# for the static drop). Its pairs stand 4.32 um apart, from 5.40: by the
# estimate on run 18's placement, VDD fell from 2.49% to 2.21% with the M7
# straps below. The wider 0.544 um M6 read 3.50% there and is not used.
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 4.32  -offset 0.513
# M7 straps: two of each net in every 10 um, VSS centred 2.5 and 5 + 10k um
# and VDD 7.5 and 10 + 10k um from the core origin, so that the supply feed
# lattices (VSS at 25 + 50i, VDD at 50 + 50i in x) lie on them. The width is
# 0.608 um, the widest M7 that the kit's rules allow: at most 0.64 um
# (M7.W.2), and not an even multiple of the 32 nm minimum (M7.W.3). Run 18's
# single 1.152 um straps broke M7.W.2.
add_pdn_stripe -grid core -layer M7 -width 0.608 -pitch 10.00 -offset 2.500  -nets VSS
add_pdn_stripe -grid core -layer M7 -width 0.608 -pitch 10.00 -offset 5.000  -nets VSS
add_pdn_stripe -grid core -layer M7 -width 0.608 -pitch 10.00 -offset 7.500  -nets VDD
add_pdn_stripe -grid core -layer M7 -width 0.608 -pitch 10.00 -offset 10.000 -nets VDD

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# =============================================================================
# Macros: M5 straps cross their M4 supply pins
# =============================================================================

define_pdn_grid -name macros -macro -default -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage
