# Partitions in two rows of four, every spine edge facing the spine
source $::env(TOP_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mpa_part"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    utl::error FLW 1 "expected 8 mpa_part instances, found [llength $partitions]"
}

set master [[lindex $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set outline [top_geometry::layout $width $height]

# DIE_AREA came from the partition's LEF; the database must agree with it.
set die [$block getDieArea]
set die_um [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
lassign [dict get $outline die] - - die_width die_height
if {abs([lindex $die_um 0] - $die_width) > 0.001 || abs([lindex $die_um 1] - $die_height) > 0.001} {
    utl::error FLW 2 "die $die_um differs from the outline $die_width $die_height for mpa_part $width x $height"
}

set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $outline place $name]} {
        utl::error FLW 3 "partition instance $name has no place; instances must be u_part0 to u_part7"
    }
    lassign [dict get $outline place $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    # Standard cells keep a halo away from the partition.
    odb::dbBox_create $inst $keepout_x $keepout_y $keepout_x $keepout_y
    set box [$inst getBBox]
    puts [format "%-8s %9.3f %9.3f %s" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
puts "channel [dict get $outline channel] um, spine [dict get $outline spine] um"
