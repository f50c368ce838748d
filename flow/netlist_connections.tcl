# -----------------------------------------------------------------------------
# netlist_connections.tcl : the flat connections of a gate-level netlist
# -----------------------------------------------------------------------------
# Links NETLIST flat, as the floorplan stage does, and writes to OUTPUT one
# sorted line per instance pin ("instance master pin net", "-" for an open
# pin) and per top port ("port direction net"). Two netlists that give the
# same file build the same database.
#
#   NETLIST=... OUTPUT=... openroad -no_init -exit flow/netlist_connections.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        lappend lines "$name $master [[$iterm getMTerm] getName] $net_name"
    }
}
foreach bterm [$block getBTerms] {
    lappend lines "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
}
set handle [open $::env(OUTPUT) w]
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "netlist_connections: [llength [$block getInsts]] instances, [llength $lines] lines in $::env(OUTPUT)"
