# -----------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of a placed database
# -----------------------------------------------------------------------------
# Fails (exit 1) on an unconstrained endpoint, an SDC object query that
# matches nothing, an illegal macro placement or an unconnected supply pin.

source [file join [file dirname [info script]] .. common.tcl]
load_stage

set failures 0
proc verdict {ok name {detail ""}} {
    puts [format "%s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# =============================================================================
# Constraints of each mode
# =============================================================================

# Object queries that match nothing only warn in OpenSTA; here they are errors.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc $command {args} [string map [list @ $command] {
        set found [::ci_@ {*}$args]
        if {![llength $found]} { error "@ [join $args] matches nothing" }
        return $found
    }]
}

# inputs that only set_max_delay bounds
set asynchronous_inputs {apb_presetn core_rst_n}

set mode $::env(MODE)
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_parasitic_estimates
if {[catch {read_sdc $sdc} message]} {
    verdict 0 "$mode: SDC reads" $message
} else {
    verdict 1 "$mode: SDC reads" "every object query matched"
}
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode although its clock
# runs. Here scan_en is held at 1 on the scan flops only, and the clock
# gates' test enables are left free, so that the gated clocks reach their
# registers and every endpoint is judged. The free scan_en then takes the
# shift-mode port budget.
if {$mode eq "shift"} {
    unset_case_analysis [::ci_get_ports scan_en]
    set_input_delay 4000 -clock core_clk [::ci_get_ports scan_en]
    set scan_flops [::ci_get_cells * -filter {ref_name =~ SDF*}]
    set_case_analysis 1 [::ci_get_pins -of_objects $scan_flops -filter {name == SE}]
}

set report [file join [file dirname $::env(OUTPUT)] check_setup_$mode.rpt]
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay > $report
set lines [lsearch -all -inline -not [split [exec cat $report] \n] {}]
verdict [expr {![llength $lines]}] "$mode: check_setup" "[llength $lines] lines in $report"

# OpenSTA counts an endpoint that only an asynchronous input reaches as
# unconstrained, though set_max_delay bounds it; such an endpoint passes when
# a bounded path from one of those inputs reaches it.
check_setup -verbose -unconstrained_endpoints > $report.endpoints
set unbounded {}
foreach line [split [exec cat $report.endpoints] \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} continue
    set bounded 0
    foreach path_end [find_timing_paths -from [::ci_get_ports $asynchronous_inputs] -to [::ci_get_pins $pin] -path_delay max] {
        if {[$path_end is_path_delay] && [sta::time_sta_ui [$path_end slack]] < 1e6} { set bounded 1 }
    }
    if {!$bounded} { lappend unbounded $pin }
}
verdict [expr {![llength $unbounded]}] "$mode: unconstrained endpoints" \
    "[llength $unbounded] without a bound: [lrange $unbounded 0 4]"

check_setup -verbose -no_input_delay > $report.inputs
set missing {}
foreach line [split [exec cat $report.inputs] \n] {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning:*" $port]} continue
    if {$port ni $asynchronous_inputs} { lappend missing $port }
}
verdict [expr {![llength $missing]}] "$mode: input delays" "missing on: $missing"

set unconstrained [sta::redirect_string_begin]
report_checks -unconstrained -path_delay max -format end -group_path_count 1000
set text [sta::redirect_string_end]
set count 0
foreach line [split $text \n] {
    if {[regexp {\(unconstrained\)|unconstrained} $line]} { incr count }
}
verdict [expr {$count == 0}] "$mode: unconstrained paths" "$count found"

# =============================================================================
# Macros
# =============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_list [macros]
set bad {}
# Macro pins are on M4 and must sit on M4 tracks, or the router cannot reach
# them; this is the grid that a macro can be off, the manufacturing grid
# being one database unit.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
foreach y [$tracks getGridY] { set on_track($y) 1 }
foreach inst $macro_list {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {![info exists on_track([expr {([$pin yMin] + [$pin yMax]) / 2}])]} {
            lappend bad "[$inst getName] pins off the M4 tracks"
            break
        }
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad "$name orientation [$inst getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name off grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name status [$inst getPlacementStatus]" }
}
for {set i 0} {$i < [llength $macro_list]} {incr i} {
    set a [[lindex $macro_list $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
        set b [[lindex $macro_list $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macro_list $i] getName] overlaps [[lindex $macro_list $j] getName]"
        }
    }
}
verdict [expr {[llength $macro_list] == 19 && ![llength $bad]}] "macros" \
    "[llength $macro_list] placed; [join [lrange $bad 0 4] {; }]"

# =============================================================================
# Supplies
# =============================================================================

set loose 0
set first ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            incr loose
            if {$first eq ""} { set first "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
verdict [expr {$loose == 0}] "supply pins connected" "$loose loose $first"
# The grid has no block pins; it is fed at the points that signoff's
# power.sources lists, so connectivity is checked without terminals. Cells
# are not on their rows before legalization, so only the grid's own shapes
# are checked here; detail_place.tcl checks the cells' pins as well.
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -dont_require_terminals -floorplanning} message]}]
    verdict $ok "power grid $net" [expr {$ok ? "every shape connected" : $message}]
}

set handle [open $::env(OUTPUT) w]
puts $handle "failures $failures"
close $handle
if {$failures} { error "ci_checks: $failures failures in $mode mode" }
