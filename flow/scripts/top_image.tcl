# Small picture of a saved top database, cells and partitions only, for the
# run records (TOP_IMAGE_PIXELS wide, 2400 by default; narrower pictures lose
# the standard cells)
read_db $::env(TOP_DB)
set block [ord::get_db_block]

set pixels 2400
if {[info exists ::env(TOP_IMAGE_PIXELS)]} {
    set pixels $::env(TOP_IMAGE_PIXELS)
}
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -resolution [expr {$width / double($pixels)}] $::env(TOP_IMAGE)
