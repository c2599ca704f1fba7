# Mesh-shader link pins, each straight over the partition pin that it feeds:
# core k's pins over u_partk, on the north edge for the upper row (R0) and on
# the south edge for the lower row (MX). The pins are fixed here, so the
# placement stage places only the east and west pins.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ms_* $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mpa_part"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        utl::error FLW 10 "$name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {[[$target getInst] getOrient] eq "R0"} {
        set y [expr {[$die yMax] / $dbu}]
    } else {
        set y [expr {[$die yMin] / $dbu}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr placed
}
puts "placed $placed mesh-shader link pins over their partitions"
