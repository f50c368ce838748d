# -----------------------------------------------------------------------------
# port_buffers.tcl : output port buffers next to their pins
# -----------------------------------------------------------------------------
# The placer pulls each output port's buffer toward the logic that drives it:
# in run 21 they stood 49.4 um from their pins on average, so the port wire
# (1.57 to 1.60 kohm at pix_data) lay outside the buffer, where the hand-off
# timing model, which puts the load at the driver, leaves it out (the fast
# model's clock-to-output was 6.0 ps short at pix_data[41]). Each output
# buffer is moved onto the core row nearest its pin, to be legalized by the
# detailed placement that follows; the long wire then lies ahead of the
# buffer, inside the block's own arcs.

proc place_output_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set moved 0
    set skipped {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            lappend skipped [$bterm getName]
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set master [$driver getMaster]
        set w [$master getWidth]
        set h [$master getHeight]
        set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
        # the row whose middle is nearest the pin
        set best ""
        foreach row $rows {
            set rb [$row getBBox]
            set d [expr {abs(([$rb yMin] + [$rb yMax]) / 2 - $py)}]
            if {$best eq "" || $d < $bestd} { set best $rb; set bestd $d }
        }
        set y [$best yMin]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
    }
    puts "port_buffers: $moved output buffers moved to their pins"
    if {[llength $skipped]} {
        puts "port_buffers: outputs without a buffer as driver: [join $skipped { }]"
    }
}
