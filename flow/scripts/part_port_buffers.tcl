# Output port buffers at their pins
#
# The partition's views table each output by a lumped load at its pin, so a
# wire between the port buffer and the pin lies outside the model. The
# placer had left ms_credit's buffer 26 um from its pin, among the
# mesh-shader pins, and the view then read credit to ms_credit 13.2 ps early
# at FF against flat timing (runs dev_10). A buffer farther than
# PORT_BUFFER_REACH um from its pin goes to the pin, inside the core, and
# detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PORT_BUFFER_REACH) * $dbu}]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [$inst getPlacementStatus] ni {PLACED}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set new_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set new_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        puts [format "port buffer %s of %s: %.1f um from its pin, moved" [$inst getName] [$bterm getName] \
                  [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
        $inst setLocation $new_x $new_y
        incr moved
    }
}
puts "port buffers: $moved moved to their pins"
