# -----------------------------------------------------------------------------
# cts.tcl : clock trees, gated branch balance and macro clock taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
load_stage
read_func_constraints
set_parasitic_estimates
routing_layers
set_dont_use [dont_use_cells]

set block [ord::get_db_block]
set report [file join [file dirname $::env(OUTPUT)] reports cts_taps.rpt]
file mkdir [file dirname $report]

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# before their registers. They are taken off here and tapped onto the
# register tree once it is built.
set macro_clock {}
foreach inst [macros] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "cts: macro [$inst getName] has no clock net" }
    dict set macro_clock [$inst getName] [clock_port_of $net]
    $pin disconnect
}

# =============================================================================
# Trees
# =============================================================================

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Buffers and nets named after a gated clock net hold its slash escaped,
# which no SPEF reader matches again, so the slash becomes an underscore.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} { $object rename [string map {"\\/" _} $name] }
}

# The port nets run from the pins to the roots unbuffered.
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Gated branches and macro taps
# =============================================================================

# Each clock gate is moved to the tree net that brings its registers to the
# clock's ungated mean. Then each macro is tapped where its clock arrives
# ahead of the registers around it by MACRO_LEAD_PS, so its input hold
# closes without buffer chains.
set clock_tap_buffer BUFx6f_ASAP7_75t_L
set handle [open $report w]
foreach port [lsort -unique [concat [dict values $macro_clock] [clock_ports]]] {
    set macros_here {}
    dict for {name clock} $macro_clock {
        if {$clock eq $port} { lappend macros_here [$block findInst $name] }
    }
    # Moving gates between tree nets left the gated branches 200 ps apart
    # in the first full run, against the builder's own latency balance, and
    # cost 25,000 hold violations on the scan paths. Gates stay where the
    # builder put them unless CTS_BALANCE_GATES is set.
    if {$::env(CTS_BALANCE_GATES)} {
        balance_clock $port 1 {} 0 $handle
    }
    if {[llength $macros_here]} {
        balance_clock $port 0 $macros_here $::env(MACRO_LEAD_PS) $handle
    }
}
close $handle
puts [exec cat $report]

global_connect
detailed_placement
check_placement

report_clock_skew
report_cts

save_stage
