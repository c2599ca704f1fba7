# Small picture of a saved top database for the run records
# (TOP_IMAGE_PIXELS wide, 2400 by default; narrower pictures lose the
# standard cells). The power and ground nets are left out, since the M8 and
# M9 straps cover the whole block and hide the signal routes.
read_db $::env(TOP_DB)
set block [ord::get_db_block]

set pixels 2400
if {[info exists ::env(TOP_IMAGE_PIXELS)]} {
    set pixels $::env(TOP_IMAGE_PIXELS)
}
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -resolution [expr {$width / double($pixels)}] $::env(TOP_IMAGE)
