# Picture of a saved partition database without its power grid, so that the
# cells, macros, keep-outs and pins show. The grid is removed in this
# session only; nothing is written back.

read_db $::env(PART_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# PART_IMAGE_PIXELS sets the picture's height (700 for the records in runs/)
set pixels 1400
if {[info exists ::env(PART_IMAGE_PIXELS)]} {
    set pixels $::env(PART_IMAGE_PIXELS)
}
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / double($pixels)}] $::env(PART_IMAGE)
