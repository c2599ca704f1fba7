# The partition's M6 straps, and so its VDD and VSS pins, in five pieces
# across the width, on the routed database (part_eco.tcl in the last ECO
# round, PART_PDN_PIECES).
#
# Sign-off draws a hardened block's current at the middle of each of its pin
# shapes. With straps the whole width of the partition that put each
# partition's 146 mW on its centre line, and the top's grid missed its 2.0%
# there (release_5: 2.44% VDD, 2.51% VSS) with M8 at the deck's widest
# (top_ir_1, top_ir_2). In five pieces each pin's current comes in over its
# own fifth of the width, which is where the cells under it draw it: the
# top's estimate on dev_6's top read 7.8 mV VDD and 6.6 mV VSS against
# 17.1 and 17.3 mV with whole straps (runs/README.rst, top_ir_3).
#
# The top's M7 straps lie on the partition's centre line and at steps of
# 11.016 um (a fourteenth of the column pitch) from it, VSS 0.704 um to the
# side (top_pdn.tcl). Each cut lies midway between two of them, 5.86 um past
# a VDD strap, so every piece keeps its vias to the top on both sides of a
# mirrored placement. A cut is 0.576 um wide; the M5 to M6 vias within
# 0.1 um of it go with it.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set part_pdn_gap 0.576
set cuts {}
foreach step {-5 -2 1 4} {
    set x [expr {$centre + 5.86 + $step * 11.016}]
    lappend cuts [list [expr {round(($x - $part_pdn_gap / 2) * $dbu)}] [expr {round(($x + $part_pdn_gap / 2) * $dbu)}]]
}
set margin [expr {round(0.1 * $dbu)}]

# The pieces of [lo, hi] outside the cuts
proc part_pdn_pieces {lo hi cuts} {
    set pieces {}
    set start $lo
    foreach cut $cuts {
        lassign $cut a b
        if {$b <= $start || $a >= $hi} {
            continue
        }
        if {$a > $start} {
            lappend pieces [list $start $a]
        }
        set start $b
    }
    if {$start < $hi} {
        lappend pieces [list $start $hi]
    }
    return $pieces
}

set split_wires 0
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 70 "part_pdn_pieces: no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M6"} {
                    continue
                }
                foreach cut $cuts {
                    lassign $cut a b
                    if {[$box xMax] > $a - $margin && [$box xMin] < $b + $margin} {
                        odb::dbSBox_destroy $box
                        incr removed_vias
                        break
                    }
                }
                continue
            }
            if {[$box getTechLayer] ne $m6} {
                continue
            }
            set pieces [part_pdn_pieces [$box xMin] [$box xMax] $cuts]
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
                continue
            }
            set y1 [$box yMin]
            set y2 [$box yMax]
            set type [$box getWireShapeType]
            set direction [$box getDirection]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                lassign $piece x1 x2
                odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 $type $direction
            }
            incr split_wires
        }
    }
}

# The pins follow the straps
set split_pins 0
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 71 "part_pdn_pieces: no pin $net_name"
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set pieces_of {}
        set changed 0
        foreach entry $boxes {
            lassign $entry layer x1 y1 x2 y2
            if {$layer ne $m6} {
                lappend pieces_of $entry
                continue
            }
            foreach piece [part_pdn_pieces $x1 $x2 $cuts] {
                lassign $piece a b
                lappend pieces_of [list $layer $a $y1 $b $y2]
            }
            if {[llength [part_pdn_pieces $x1 $x2 $cuts]] != 1} {
                set changed 1
            }
        }
        if {!$changed} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        foreach entry $pieces_of {
            lassign $entry layer x1 y1 x2 y2
            set piece [odb::dbBPin_create $bterm]
            odb::dbBox_create $piece $layer $x1 $y1 $x2 $y2
            $piece setPlacementStatus $status
        }
        incr split_pins
    }
}
puts "part_pdn_pieces: cuts at [lmap cut $cuts {format %.3f [expr {([lindex $cut 0] + [lindex $cut 1]) / 2.0 / $dbu}]}] um; $split_wires M6 straps and $split_pins pin shapes split, $removed_vias M5 to M6 vias removed"
if {!$split_wires || !$split_pins} {
    utl::error FLW 72 "part_pdn_pieces: nothing split"
}
