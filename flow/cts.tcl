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
# Clock gate clones
# =============================================================================

# Gated branches of a few registers and of a few thousand got subtrees of
# very different depth, which the builder matched only coarsely: run 09's
# tree had 254 ps of skew and 14 delay buffers ahead of the ungated
# registers. Each gate with more than CTS_GATE_FANOUT registers is cloned,
# one copy for each cluster of them, found by halving the longer side at
# the median, so every gated subtree is one or two levels deep. With 32,
# 593 clones halved the skew on run 09's placement (131 ps).
# With CTS_GATE_SPAN_UM above 0, a gate whose registers spread wider than
# that in x or y is split the same way, however few they are. In run 13 the
# two ends of the register skew (494.3 and 687.4 ps) were both weight port
# gates of 22 registers, placed side by side and tapped at the same point,
# one of which took 172 ps more through its gate and subtree. A span of 40
# um gives 1,544 clones on run 14's placement. A gate that drives its
# registers without a subtree needs that span, because its delay grows with
# the spread of its load.
#
# With CTS_GATE_BOUND_PS above 0, a cluster is also split while the bound
# of its clock slew at TT exceeds that figure, or while its half-perimeter
# exceeds CTS_GATE_PERIMETER_UM (the range the bound was fitted on). The
# bound is the least-squares fit of run 21's extracted TT slew over its
# 2,227 ICGx5 gates, 5.64 + 0.882 n + 0.301 (w + h) ps for n registers
# over w x h um, plus the fit's largest miss, 24.1 ps (runs/22_whole_run.rst,
# section 1). Run 22's 20 um span cut a weight port gate, whose registers
# stand along a 166.6 um macro edge, into 26 clones of 3.4 registers,
# whose one enable net then missed setup by 33.2 ps (section 6 there).
proc split_sinks {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set n [llength $sinks]
    set fits [expr {$n <= $limit && ($span <= 0 || max($width, $height) <= $span)}]
    if {$fits && $::env(CTS_GATE_BOUND_PS) > 0} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set perimeter [expr {double($width + $height) / $dbu}]
        set bound [expr {5.64 + 0.882 * $n + 0.301 * $perimeter + 24.1}]
        set fits [expr {$bound <= $::env(CTS_GATE_BOUND_PS) && $perimeter <= $::env(CTS_GATE_PERIMETER_UM)}]
    }
    if {$n < 2 || $fits} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc clone_clock_gates {limit span_um} {
    set block [ord::get_db_block]
    set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} { lappend gates $inst }
    }
    set clones 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $gate} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        set groups [split_sinks $sinks $limit $span]
        if {[llength $groups] == 1} continue

        set index 0
        foreach group $groups {
            if {$index == 0} {
                set target $gate
            } else {
                set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
                set target_net [odb::dbNet_create $block "[$net getName]_clone$index"]
                foreach pin {CLK ENA SE} {
                    set input [[$gate findITerm $pin] getNet]
                    if {$input ne "NULL"} { [$target findITerm $pin] connect $input }
                }
                [$target findITerm GCLK] connect $target_net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $target_net
                }
                incr clones
            }
            set xs [lmap sink $group { lindex $sink 1 }]
            set ys [lmap sink $group { lindex $sink 2 }]
            $target setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $target setPlacementStatus PLACED
            incr index
        }
    }
    return $clones
}

puts "cts: [clone_clock_gates $::env(CTS_GATE_FANOUT) $::env(CTS_GATE_SPAN_UM)] clock gate clones"

# Gate cell
# The RTL's gate is ICGx1 in RVT, which took 38 ps from CLK to GCLK on a
# light load and up to 139 ps on a long one (run 14). ICGx1 to ICGx5 have
# the same CLK pin, so a stronger gate costs the tree nothing.
if {$::env(CTS_GATE_CELL) ne ""} {
    set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
    set resized 0
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst] && [$inst getMaster] ne $gate_master} {
            $inst swapMaster $gate_master
            incr resized
        }
    }
    puts "cts: $resized clock gates resized to $::env(CTS_GATE_CELL)"
}
global_connect
detailed_placement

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

set vt $::env(CTS_BUFFER_VT)
set clock_buffers [lmap size $::env(CTS_BUFFER_SIZES) { format BUFx%s_ASAP7_75t_%s $size $vt }]
set root_buffer [lindex $clock_buffers end]
set tree_options {}
if {$::env(CTS_BUFFER_DISTANCE_UM) > 0} {
    lappend tree_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM)
}
if {$::env(CTS_CLUSTER_SIZE) > 0} {
    lappend tree_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)
}
if {$::env(CTS_CLUSTER_BUFFER) ne ""} {
    lappend tree_options -sink_clustering_buffer [format BUFx%s_ASAP7_75t_%s $::env(CTS_CLUSTER_BUFFER) $vt]
}

# The builder gives the gates a tree of their own, hangs the ungated
# registers below it and matches the two with delay buffers. In run 14 that
# brought the clock to the gates at 511 ps (median), and the gate and the
# two levels behind it added 92 ps. With CTS_GATED_SUBTREES = 0 each gate
# drives its registers itself and is a sink of the one register tree, with
# no delay buffers.
if {!$::env(CTS_GATED_SUBTREES)} {
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { cts::set_skip_clock_nets $net }
    }
    lappend tree_options -no_insertion_delay
}
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$tree_options
set_propagated_clock [all_clocks]

# Buffers and nets named after a gated clock net hold its slash escaped,
# which no SPEF reader matches again, so the slash becomes an underscore.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} { $object rename [string map {"\\/" _} $name] }
}

# The port nets run from the pins to the roots unbuffered. The repair gives
# them small buffers (two BUFx6f over 156 um, 120 ps to core_clk's root in
# run 14), so the buffers between each port and its root take the root's cell.
repair_clock_nets
foreach port [clock_ports] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set chain {}
    set root NULL
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![passes_clock $inst]} break
        if {[string match clkbuf_* [$inst getName]]} {
            set root $inst
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $root_buffer]
        lappend chain $inst
        set net [[$inst getFirstOutput] getNet]
    }

    # Port trunk
    # The repair spaces its buffers back from the root, which left the
    # port's own driver (BUFx2 by the SDC) 38 um of wire to the first one:
    # 35 ps and a 74 ps slew in run 18. With CTS_PORT_TRUNK = 1 the first
    # buffer stands at the pin and the others evenly on the way to the root.
    if {!$::env(CTS_PORT_TRUNK) || ![llength $chain] || $root eq "NULL"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y0 [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$root getLocation] x1 y1
    set die [$block getDieArea]
    set vertical_first [expr {$y0 <= [$die yMin] || $y0 >= [$die yMax]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set start [um 3]
    set step [expr {($length - $start) / double([llength $chain])}]
    foreach inst $chain index [lsearch -all $chain *] {
        set along [expr {$start + $index * $step}]
        if {$vertical_first} {
            set first [expr {min($along, abs($y1 - $y0))}]
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $first)}]
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $first}]
        } else {
            set first [expr {min($along, abs($x1 - $x0))}]
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $first}]
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $first)}]
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    puts "cts: $port trunk of [llength $chain] buffers over [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um"
}

# Leaf buffers
# With the gates in the register tree, a gated register sits one gate below
# its tree net and an ungated one on the net itself. CTS_LEAF_BUFFER puts a
# buffer of about the gate's delay between each tree net and its ungated
# registers, so that every register is one cell below the tree.
if {$::env(CTS_LEAF_BUFFER) ne ""} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![passes_clock [$driver getInst]]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_clock_gate $inst] || [passes_clock $inst] || [[$inst getMaster] isBlock]} continue
            lappend pins [sta_pin $iterm]
        }
        if {[llength $pins]} { lappend leaves $pins }
    }
    foreach pins $leaves {
        insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $pins -buffer_name clkbuf_leaf_match \
            -net_name clknet_leaf_match
    }
    puts "cts: [llength $leaves] leaf buffers"
}

# Direct sinks
# Where an H-tree end had only a few sinks left, the builder hung gates and
# leaf buffers on it without a cluster buffer, and their registers came
# 30 ps ahead of the rest (run 18, trial D). With CTS_CLUSTER_DIRECT = 1
# they get a cluster buffer of their own, which the cluster stage below
# sizes with the others.
if {$::env(CTS_CLUSTER_DIRECT)} {
    set direct {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_gate $inst] || [string match clkbuf_leaf_match* [$inst getName]]} {
                lappend pins [sta_pin $iterm]
            }
        }
        if {[llength $pins]} { lappend direct $pins }
    }
    foreach pins $direct {
        insert_buffer -buffer_cell $root_buffer -load_pins $pins -buffer_name clkbuf_leaf_direct \
            -net_name clknet_leaf_direct
    }
    puts "cts: [llength $direct] cluster buffers for direct sinks"
}
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Last stage
# =============================================================================

# In the register tree with gates as sinks, every register hangs one gate or
# one leaf buffer below the tree. Gates of one size took 17 to 57 ps with
# their loads, which made most of the skew, so each gate and leaf buffer
# takes the size whose delay comes closest to CTS_LAST_STAGE_PS. With
# CTS_LAST_STAGE_ALIGN = 1 the sizes also make up for the tree: each cell
# takes the size that brings its registers closest to the median arrival of
# its clock's registers at that delay. Each size is timed on all cells at
# once.
if {$::env(CTS_LAST_STAGE_PS) > 0} {
    set stage_cells {}
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst] && ![string match clkbuf_leaf_match* [$inst getName]]} continue
        if {[[$inst getFirstOutput] getNet] ne "NULL"} { lappend stage_cells $inst }
    }
    # trial k gives each gate and each leaf buffer the k-th size of its own
    # list, or the last one where its list is shorter
    set gate_sizes [lmap size $::env(CTS_LAST_STAGE_GATES) { format ICGx%s $size }]
    set buffer_sizes [lmap size $::env(CTS_LAST_STAGE_BUFFERS) { format BUFx%s $size }]
    set trials [expr {max([llength $gate_sizes], [llength $buffer_sizes])}]
    proc stage_size {inst index} {
        upvar #0 gate_sizes gate_sizes buffer_sizes buffer_sizes
        if {[is_clock_gate $inst]} { set list $gate_sizes } else { set list $buffer_sizes }
        return [lindex $list [expr {min($index, [llength $list] - 1)}]]
    }
    array unset stage_delay
    array unset stage_arrival
    for {set trial 0} {$trial < $trials} {incr trial} {
        foreach inst $stage_cells {
            $inst swapMaster [[ord::get_db] findMaster [stage_size $inst $trial]_ASAP7_75t_$vt]
        }
        estimate_parasitics -placement
        foreach inst $stage_cells {
            set output [$inst getFirstOutput]
            set in_time [arrival_of [clock_input_of $inst]]
            set out_time [arrival_of $output]
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [arrival_of $iterm] }
            }
            set load_time [mean $loads]
            if {$in_time eq "" || $out_time eq "" || $load_time eq ""} {
                lappend stage_delay($inst) 1e9
                lappend stage_arrival($inst) 1e9
            } else {
                lappend stage_delay($inst) [expr {$out_time - $in_time}]
                lappend stage_arrival($inst) $load_time
            }
        }
    }

    # size nearest the stage delay, and the registers' arrival with it
    array set nearest {}
    array set arrivals {}
    foreach inst $stage_cells {
        set best 0
        foreach delay $stage_delay($inst) index [lsearch -all $stage_delay($inst) *] {
            if {abs($delay - $::env(CTS_LAST_STAGE_PS)) < abs([lindex $stage_delay($inst) $best] - $::env(CTS_LAST_STAGE_PS))} {
                set best $index
            }
        }
        set nearest($inst) $best
        set clock [clock_port_of [[clock_input_of $inst] getNet]]
        set arrival [lindex $stage_arrival($inst) $best]
        if {$arrival < 1e8} { lappend arrivals($clock) $arrival }
    }
    foreach clock [array names arrivals] {
        set sorted [lsort -real $arrivals($clock)]
        set median($clock) [lindex $sorted [expr {[llength $sorted] / 2}]]
    }

    array set chosen {}
    foreach inst $stage_cells {
        set best $nearest($inst)
        set clock [clock_port_of [[clock_input_of $inst] getNet]]
        if {$::env(CTS_LAST_STAGE_ALIGN) && [info exists median($clock)]} {
            foreach arrival $stage_arrival($inst) index [lsearch -all $stage_arrival($inst) *] {
                if {abs($arrival - $median($clock)) < abs([lindex $stage_arrival($inst) $best] - $median($clock))} {
                    set best $index
                }
            }
        }
        set cell [stage_size $inst $best]
        $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
        incr chosen($cell)
    }
    puts "cts: last stage sizes [lsort -stride 2 [array get chosen]]"
    detailed_placement
    estimate_parasitics -placement
}

# Cluster stage
# Below the H-tree's last level, the builder's cluster buffers drive 5 to
# 12 gates and leaf buffers each, and took 21 to 38 ps (run 18). That
# spread, not the H-tree, set most of the register skew and the branch
# spread. With CTS_CLUSTER_ALIGN = 1 each cluster buffer takes the size
# that brings the mean of its registers closest to the median of those
# means at the largest size, so the slow clusters keep the largest cell
# and the fast ones are slowed toward them. Only the three largest sizes
# are offered, to keep the gates' clock slew down; with all five, 127 of
# 280 cluster buffers took BUFx4 (run 18, trial C).
if {$::env(CTS_CLUSTER_ALIGN)} {
    array unset cluster_registers
    set clusters {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_leaf_* $name] || [string match clkbuf_leaf_match* $name]} continue
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        lassign [clock_fanout $output] nets registers gates
        foreach gate $gates { lappend registers {*}[gated_registers $gate] }
        if {![llength $registers]} continue
        set cluster_registers($inst) $registers
        lappend clusters $inst
    }
    set cluster_sizes [lreverse [lrange $clock_buffers end-2 end]]
    array unset cluster_mean
    foreach cell $cluster_sizes {
        set master [[ord::get_db] findMaster $cell]
        foreach inst $clusters { $inst swapMaster $master }
        estimate_parasitics -placement
        foreach inst $clusters {
            set value [mean [lmap iterm $cluster_registers($inst) { arrival_of $iterm }]]
            lappend cluster_mean($inst) [expr {$value eq "" ? 1e9 : $value}]
        }
    }
    array unset cluster_target
    array unset fastest
    foreach inst $clusters {
        set clock [clock_port_of [[clock_input_of $inst] getNet]]
        set value [lindex $cluster_mean($inst) 0]
        if {$value < 1e8} { lappend fastest($clock) $value }
    }
    foreach clock [array names fastest] {
        set sorted [lsort -real $fastest($clock)]
        set cluster_target($clock) [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    array unset cluster_chosen
    foreach inst $clusters {
        set clock [clock_port_of [[clock_input_of $inst] getNet]]
        set best 0
        if {[info exists cluster_target($clock)]} {
            foreach value $cluster_mean($inst) index [lsearch -all $cluster_mean($inst) *] {
                if {abs($value - $cluster_target($clock)) < abs([lindex $cluster_mean($inst) $best] - $cluster_target($clock))} {
                    set best $index
                }
            }
        }
        set cell [lindex $cluster_sizes $best]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        incr cluster_chosen($cell)
    }
    puts "cts: cluster buffer sizes [lsort -stride 2 [array get cluster_chosen]]"
    detailed_placement
    estimate_parasitics -placement
}

# =============================================================================
# Gated branches and macro taps
# =============================================================================

# With CTS_BALANCE_GATES set, each clock gate is moved to the tree net that
# brings its registers to the clock's ungated mean. Then each macro is
# tapped where its clock arrives ahead of the registers around it by
# MACRO_LEAD_PS, so its input hold closes without buffer chains.

# The luma store macros' clock pins sit at the north edge, over 100 um
# from any tree net early enough for them. A BUFx6f driving that wire gave
# up to 330 ps of slew at the pin on the estimate, and the macros came 74
# to 129 ps ahead of their registers on run 17's routed wires. With
# CTS_MACRO_END_BUFFER set, a root-cell buffer drives the wire from the tap
# and the given cell stands at the clock pin.
set clock_tap_end_buffer ""
set clock_tap_buffer BUFx6f_ASAP7_75t_L
if {$::env(CTS_MACRO_END_BUFFER) ne ""} {
    set clock_tap_end_buffer [format BUFx%s_ASAP7_75t_%s $::env(CTS_MACRO_END_BUFFER) $vt]
    set clock_tap_buffer $root_buffer
}
set handle [open $report w]
foreach port [lsort -unique [concat [dict values $macro_clock] [clock_ports]]] {
    set macros_here {}
    dict for {name clock} $macro_clock {
        if {$clock eq $port} { lappend macros_here [$block findInst $name] }
    }
    # Moving gates between tree nets left the gated branches 200 ps apart
    # in the first full run, against the builder's own latency balance, and
    # cost 25,000 hold violations on the scan paths. With the gates in the
    # register tree, 1,100 to 2,100 of them moved in each round and loaded
    # the trunk, so the ungated mean rose from 395 to 543 ps in three rounds
    # (run 16, trial A). Gates stay where the builder put them unless
    # CTS_BALANCE_GATES is set.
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
