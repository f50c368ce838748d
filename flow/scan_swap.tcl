# -----------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer stages are not scanned. Their instance paths come from the
# netlist's uniquified module names (synchronizer$top.path.to.instance).
set unscanned {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^module \\?synchronizer\$[^.]+\.(\S+)} $line -> path]} {
        lappend unscanned "[string map {. /} $path]/"
    }
}
close $handle
puts "scan_swap: [llength $unscanned] synchronizers left unscanned"

proc under_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach prefix $::unscanned {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

# Until the chains are stitched, each scan input takes the flop's own output.
# In func mode SE is held low, so that path is never selected.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    if {[under_synchronizer [$inst getName]]} { incr kept; continue }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set others 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]] && ![under_synchronizer [$inst getName]]} { incr others }
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept, $others other flops without scan"
save_stage
