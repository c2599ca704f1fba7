# Hard placement blockages over each row of partitions, their halos and the
# channels between them. They come after the flow's macro placer, which
# would count them as taken area twice.
set block [ord::get_db_block]
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
foreach row {{u_part0 u_part3} {u_part4 u_part7}} {
    lassign $row west east
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$west_box xMin] - $keepout_x}] [expr {[$west_box yMin] - $keepout_y}] \
        [expr {[$east_box xMax] + $keepout_x}] [expr {[$east_box yMax] + $keepout_y}]
}

source $::env(TOP_SCRIPTS)/top_link_pins.tcl
source $::env(TOP_SCRIPTS)/top_east_pins.tcl
