# -----------------------------------------------------------------------------
# repair_timing.tcl : setup and hold repair after the tree, both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corner_stage

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_func_constraints
set_parasitic_estimates
routing_layers
set_dont_use [dont_use_cells]
estimate_parasitics -placement

set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set summary [list [slack_summary "after tree"]]

# =============================================================================
# Repair
# =============================================================================

# repair_timing prints a progress line only every few hundred moves unless
# -verbose is given, so a quiet log is not a stalled run.
# scan_en is held low by case analysis here, so repair_design would leave
# its fanout of every scan flop unbuffered. It switches in shift mode, so
# its net is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
# SETUP_REPAIR = 0 leaves setup as the tree left it, for a run that only
# has to reach the routed layout.
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
        -max_passes $::env(REPAIR_MAX_PASSES) -verbose
    lappend summary [slack_summary "after setup repair"]
}

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30 -verbose
lappend summary [slack_summary "after hold repair"]

detailed_placement
check_placement
estimate_parasitics -placement
lappend summary [slack_summary "legalized"]

# =============================================================================
# Reports
# =============================================================================

set handle [open [file join $reports repair_timing.rpt] w]
puts $handle [join $summary \n]
puts $handle [vt_summary]
close $handle
puts [exec cat [file join $reports repair_timing.rpt]]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > [file join $reports repaired_setup_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > [file join $reports repaired_hold_paths.rpt]
report_design_area

save_stage
