# -----------------------------------------------------------------------------
# view_timing.tcl : port constraints of the block or of its timing model
# -----------------------------------------------------------------------------
# Runs in OpenSTA on the routed block (VIEW_SPEF set) and on a wrapper around
# the timing model. VIEW_LIBS, VIEW_NETLIST, VIEW_TOP, VIEW_SDC and OUTPUT are
# set.

suppress_msg 1212
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# =============================================================================
# Constraints
# =============================================================================

# write_timing_model sets the port delays, the port loads and the derates
# aside while it writes the arcs, so the block is timed here without the
# port budgets and derates of the SDC. Its loads stay, so that both sides
# drive the same load. The budgets measure the clock tree first and would
# set input delays with reference pins, which OpenSTA cannot replace.
set skipped 0
set command ""
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    if {[regexp {^(set_input_delay|set_output_delay|set_timing_derate|source)\s} $words]
            || [string match *at_mean_arrival* $words]} {
        incr skipped
        continue
    }
    uplevel #0 $words
}
close $handle
puts "view_timing: $skipped port budget, derate and source commands of $::env(VIEW_SDC) left out"

# The wrapper's clocks are propagated too: with ideal clocks OpenSTA takes the
# model's clock tree latency back out of its arcs (clock to pix_valid 85 ps
# instead of 481 ps at SS), and the arcs are compared as written.
set_propagated_clock [all_clocks]

# ports of the coefficient, pixel and APB interfaces, and the clock of each
set timed_ports {^(coef_|pix_|apb_)}

proc port_clock {name} {
    if {[regexp {^apb_} $name]} { return apb_pclk }
    return core_clk
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp $timed_ports $name]} continue
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set clock [port_clock $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        lappend inputs $port
    } else {
        set_output_delay 0 -clock $clock $port
        lappend outputs $port
    }
}

# The SPEF's flat names hold slashes under the divider |. Against the
# Verilog netlist they match with the path divider left at /; set to |, as
# for a database, none of them matches.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    report_parasitic_annotation
}

# =============================================================================
# Arcs
# =============================================================================

# worst value for each port, arc, clock edge and data transition, in ps
proc keep {key value} {
    if {![dict exists $::found $key] || $value > [dict get $::found $key]} {
        dict set ::found $key $value
    }
}

proc edge_name {clock_edge} {
    return [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
}

proc in_ps {seconds} { return [expr {$seconds * 1e12}] }

set found {}

# Setup: data arrival less the capture clock's latency plus the register's
# setup time. Hold: latency less arrival plus hold time. The input delay is
# zero, and the model keeps the largest value over the port's registers.
foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                             -group_path_count 50 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} continue
                set arrival [in_ps [$end data_arrival_time]]
                set latency [in_ps [$end target_clk_delay]]
                set margin [in_ps [$end margin]]
                if {$side eq "max"} {
                    set arc setup
                    set value [expr {$arrival - $latency + $margin}]
                } else {
                    set arc hold
                    set value [expr {$latency - $arrival + $margin}]
                }
                keep [list $name $arc [get_name [$clock_edge clock]] [edge_name $clock_edge] $transition] $value
            }
        }
    }
}

# Clock to output: the latest arrival at the port from the launching edge.
foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_to $port -path_delay max \
                         -group_path_count 20 -endpoint_path_count 20] {
            if {[$end is_unconstrained]} continue
            set tag [[$end path] tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } $tag -> clock mark]} {
                error "view_timing: no launching clock in the tag of the path to $name ($tag)"
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set start [in_ps [[sta::find_clock $clock] time $edge]]
            set value [expr {[in_ps [$end data_arrival_time]] - $start}]
            keep [list $name clock_to_output $clock $edge $transition] $value
        }
    }
}

set handle [open $::env(OUTPUT) w]
puts $handle "# port arc clock edge transition ps"
dict for {key value} $found {
    puts $handle [format "%s %.3f" [join $key " "] $value]
}
close $handle
puts "view_timing: [dict size $found] arcs of [llength $inputs] inputs and [llength $outputs] outputs in $::env(OUTPUT)"
