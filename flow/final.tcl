# -----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist, parasitics and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corner_stage
set ::clock_tree_built 1
read_func_constraints

set stem [file rootname $::env(OUTPUT)]
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports

# =============================================================================
# Views
# =============================================================================

# The views are written before extraction, which drops the router's
# patches from the database.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
save_stage
write_def $stem.def
write_verilog -remove_cells $physical $stem.v

# =============================================================================
# Parasitics
# =============================================================================

extract_routed_parasitics $stem.spef
report_parasitic_annotation

# =============================================================================
# Reports
# =============================================================================

set handle [open [file join $reports final.rpt] w]
puts $handle [slack_summary "routed"]
puts $handle [vt_summary]
close $handle

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > [file join $reports final_setup_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > [file join $reports final_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]
report_clock_skew > [file join $reports final_clock_skew.rpt]
check_antennas -report_file [file join $reports final_antenna.rpt]
report_design_area
puts [exec cat [file join $reports final.rpt]]
