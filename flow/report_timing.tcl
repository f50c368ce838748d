# -----------------------------------------------------------------------------
# report_timing.tcl : placed timing at the slow corner, func mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage
read_func_constraints
set_parasitic_estimates
routing_layers
estimate_parasitics -placement

set out $::env(OUTPUT)
set dir [file dirname $out]

# =============================================================================
# Paths
# =============================================================================

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $dir/placed_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $dir/placed_hold_paths.rpt
check_setup -verbose > $dir/placed_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/placed_electrical.rpt

# worst endpoints with their depth and unit
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_[^/]+)/} $name -> unit]} { return $unit }
    return top
}
# cells on the data path, the launching register included
proc depth_of {path} {
    set depth 0
    foreach pin [$path pins] {
        if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
    }
    return $depth
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_sources [get_full_name $source] }
}

set handle [open $dir/placed_worst_paths.rpt w]
puts $handle [format "%-9s %-5s %-18s %-18s %s -> %s" slack_ps depth start_unit end_unit startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set pins [lreverse [$path pins]]
    set start [get_full_name [lindex $pins 0]]
    if {$start in $clock_sources} { set start [get_full_name [lindex $pins 1]] }
    set end [get_full_name [$path_end pin]]
    puts $handle [format "%-9.1f %-5d %-18s %-18s %s -> %s" [sta::time_sta_ui [$path_end slack]] \
        [depth_of $path] [unit_of $start] [unit_of $end] $start $end]
}
close $handle

# =============================================================================
# Summary
# =============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}

set unconstrained [llength [lsearch -all -inline [split [exec cat $dir/placed_check_setup.rpt] \n] *nconstrained*]]
set handle [open $out w]
puts $handle [format "wns_ps            %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns_ps            %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "worst_hold_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "period_ps         943"]
puts $handle [format "cells             %d" $cells]
puts $handle [format "cell_area_um2     %.1f" $cell_area]
puts $handle [format "macro_area_um2    %.1f" $macro_area]
puts $handle [format "core_area_um2     %.1f" $core_area]
puts $handle [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle "check_setup_lines $unconstrained"
close $handle
puts [exec cat $out]
