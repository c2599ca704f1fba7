# Spare cells beside unpack's record registers of cycle 1. The degenerate
# triangle check will be added there as an ECO: three 8-bit equality compares
# on each of the four records, ORed into the record's cull input.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Record registers, by name
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $::env(PART_RECORD_REGISTERS) [$inst getName]]} {
        lappend registers $inst
    }
}
if {[llength $registers] < 96} {
    utl::error FLW 821 "found [llength $registers] record registers for\
        '$::env(PART_RECORD_REGISTERS)', expected the four records of cycle 1"
}

set sum_x 0.0
set sum_y 0.0
foreach inst $registers {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {$sum_x / [llength $registers]}]
set centre_y [expr {$sum_y / [llength $registers]}]
puts [format "%d record registers around %.2f %.2f um" [llength $registers] \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# Mix for the compares: XNOR per bit, NAND/NOR trees, AOI for the OR into cull
set mix {
    XNOR2x1 24
    NAND2x1 10
    NOR2x1 10
    NAND3x1 8
    NOR3x1 8
    AND4x1 6
    AOI21x1 6
    AOI22x1 4
    OAI21x1 4
    INVx1 6
    BUFx2 4
}

# Spares are LVT, the flow's first Vt. Their inputs are tied low, ten
# spares to a tie cell.
set suffix _ASAP7_75t_L
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1$suffix]
set tie_port L

set spares {}
foreach {cell count} $mix {
    set master [$db findMaster $cell$suffix]
    if {$master eq "NULL"} {
        utl::error FLW 822 "no master $cell$suffix"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend spares [odb::dbInst_create $block $master "spare_[llength $spares]"]
    }
}

set ties {}
set tie_nets {}
set index 0
foreach inst $spares {
    if {$index % 10 == 0} {
        set tie [odb::dbInst_create $block $tie_master "spare_tie_[llength $ties]"]
        set tie_net [odb::dbNet_create $block "spare_tie_net_[llength $ties]"]
        [$tie findITerm $tie_port] connect $tie_net
        lappend ties $tie
        lappend tie_nets $tie_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    incr index
}

# A square cluster centred on the registers; detailed placement legalizes it.
set cluster [concat $ties $spares]
set side [expr {int(ceil(sqrt([llength $cluster])))}]
set step_x [expr {round(0.54 * $dbu)}]
set step_y [expr {round(0.27 * $dbu)}]
set index 0
foreach inst $cluster {
    set column [expr {$index % $side - $side / 2}]
    set row [expr {$index / $side - $side / 2}]
    $inst setLocation [expr {round($centre_x + $column * $step_x)}] \
        [expr {round($centre_y + $row * 2 * $step_y)}]
    $inst setPlacementStatus PLACED
    incr index
}

# Supplies first: global_connect skips dont_touch instances.
global_connect
foreach inst $cluster {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "placed [llength $spares] spare cells and [llength $ties] tie cells beside the record registers"
