# Top power grid: bumps on M9 down to the partitions' M6 pins and the top's cells

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine between the partition rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lower_top {}
set upper_bottom {}
set columns_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpa_part" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lappend columns_x [expr {[$box xMin] / double($dbu)}]
    set column_width [expr {[$box getDX] / double($dbu)}]
    if {[$inst getOrient] eq "MX"} {
        lappend lower_top [$box yMax]
    } else {
        lappend upper_bottom [$box yMin]
    }
}
if {![llength $lower_top] || ![llength $upper_bottom]} {
    utl::error FLW 40 "top grid: no placed partitions on both sides of the spine"
}
set spine_bottom [tcl::mathfunc::max {*}$lower_top]
set spine_top [tcl::mathfunc::min {*}$upper_bottom]
if {$spine_top <= $spine_bottom} {
    utl::error FLW 41 "top grid: the partition rows overlap (spine from [expr {$spine_bottom / double($dbu)}] to [expr {$spine_top / double($dbu)}] um)"
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]

# Partition columns
set columns_x [lsort -real -unique $columns_x]
set columns [llength $columns_x]
if {$columns < 2} {
    utl::error FLW 42 "top grid: $columns partition column, the M7 pattern needs the column pitch"
}
set column_pitch [expr {([lindex $columns_x end] - [lindex $columns_x 0]) / ($columns - 1)}]
set column_centre [expr {[lindex $columns_x 0] + $column_width / 2 - [$core xMin] / double($dbu)}]

# Top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9

# The ring closes the mesh around the north and south strips, which the M6
# pitch can miss.
add_pdn_ring -grid top -layers {M6 M7} -widths {0.544 0.544} -spacings {0.16 0.16} \
    -core_offsets {0.2 0.2}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
    -extend_to_core_ring
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0 \
    -extend_to_core_ring

# The spine's column registers and the clock trunk sit in its middle 6.5 um
# and draw 13 of its 17 mW, so one more M6 pair is centred on the spine's
# middle, right over the trunk buffers' rows. A regular pair that already
# lies there does the job.
set pair [expr {0.288 + 0.096}]
set offset [expr {$spine_centre - [$core yMin] / double($dbu) - $pair / 2}]
set phase [expr {fmod(fmod($offset - 1.0, 10.8) + 10.8, 10.8)}]
if {min($phase, 10.8 - $phase) > 2 * $pair} {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
        -offset [format %.3f $offset] -number_of_straps 1 -extend_to_core_ring
}

# M7 over the partitions. Sign-off draws a partition's current at the middle
# of each of its M6 pins. With whole-width pins that was the column's centre
# line, so a VDD strap lies on every centre line with VSS 0.704 um to each
# side and one more strap of each net beyond. The partition's pins now come in
# five pieces (part_pdn_pieces.tcl), whose cuts lie midway between this
# pattern's straps. The regular pitch is a fourteenth of the column pitch
# (11.016 um), so the pattern repeats exactly in every column.
set m7_pitch [expr {$column_pitch / 14}]
add_pdn_stripe -grid top -layer M7 -nets VDD -width 0.544 -pitch [format %.3f $m7_pitch] \
    -offset [format %.3f [expr {fmod($column_centre, $m7_pitch)}]] -extend_to_core_ring
add_pdn_stripe -grid top -layer M7 -nets VSS -width 0.544 -pitch [format %.3f $m7_pitch] \
    -offset [format %.3f [expr {fmod($column_centre + 0.704, $m7_pitch)}]] -extend_to_core_ring
foreach {net shift} {VSS -0.704 VDD -1.408 VDD 1.408 VSS -2.112 VSS 2.112} {
    add_pdn_stripe -grid top -layer M7 -nets $net -width 0.544 -pitch [format %.3f $column_pitch] \
        -offset [format %.3f [expr {$column_centre + $shift}]] -number_of_straps $columns \
        -extend_to_core_ring
}

# M8 carries the partitions' current sideways from the bumps to the centre
# lines. It is at the deck's limits (2.0 um wide at most, 1.0 um apart), with
# the two nets alternating, since the bump map gives both nets the same
# distances to the centre lines. The 5.0 um offset puts each net's straps
# within 1.5 um of the feed points in seven of the eight rows where that net
# has the bumps nearest the centre lines (flow/scripts/top_bumps.tcl), so it
# must be reviewed if the bump rows move.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 5.0

# M9 at 5 um per pair: the 40 um bump pitch is eight strap pitches, and a
# 16 um pad centred between two straps covers three straps of each net and
# reaches the edge of a fourth.
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart against the deck's 45 nm, and
# its V8 arrays break the GDS wires check: both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins join the M7 straps above them. The halo keeps the
# top's straps and vias off the partitions' edge pins. In y it stops a row
# pair short of the row halo. The outermost VSS rails of the spine and of the
# strips lie on the row halo's edge, and at the full halo they got no via to
# M5, so their cells were fed along M1 and M2 from the channels.
set halo_y [expr {max(0.0, $::env(MACRO_ROWS_HALO_Y) - 0.54)}]
define_pdn_grid -name partition -macro -cells mpa_part -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $halo_y $::env(MACRO_ROWS_HALO_X) $halo_y]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
