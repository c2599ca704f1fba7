# Top outline and partition places, from the partition's size. Sourced by the
# floorplan hooks; run by tclsh with the partition's LEF, it prints the die and
# core areas for the flow's DIE_AREA and CORE_AREA.

namespace eval top_geometry {
    # Placement grid. In x, 0.432 um is a whole number of sites (0.054) and of
    # M5 tracks (0.048), so the partitions' M5 pins stay on the top's tracks.
    # In y, 0.54 um is two rows, so every partition edge falls on a row edge.
    variable grid_x 0.432
    variable grid_y 0.54

    # Core ring between die and core, on M6 and M7
    variable margin 2.16

    # North and south strips for the ms_ port buffers: 16 rows
    variable strip 4.32

    # Spine between the rows. It carries about 900 long east-west wires (805
    # for the merge chain, the rest scan, turn, head and ring) on M4 and M6.
    #   tracks per um of height: M4 1/0.048 = 20.8, M6 1/0.064 = 15.6
    #   M6 power straps (two of 0.288 um every 10.8 um) take 0.9 of the 15.6
    #   the spine's own cells take about a tenth of M4 for their pins
    #   global routing keeps a quarter of every layer in reserve
    #   usable: (20.8 * 0.9 + 15.6 - 0.9) * 0.75 = 25.1 wires per um
    #   900 / 25.1 = 35.9 um, rounded up to whole row pairs: 38.88 um
    variable spine 38.88

    # Plain channel between columns. The row halos of its two partitions
    # (2.16 um each) meet in it, so it holds no rows and no cells: nothing
    # needs to cross between the strips and the spine, and the straps above
    # M6 run over the partitions.
    variable channel 4.32

    # West end: reset synchronizers, the ring node and bridge, the release
    # queue. East end: order control, output FIFO and output register.
    variable west 12.096
    variable east 40.176

    proc snap {value grid} {
        return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
    }

    # Returns a dict: die, core (x0 y0 x1 y1 in um) and place (instance ->
    # x y orientation), for four columns of two partitions. Upper row u_part0
    # to u_part3 west to east at R0, lower row u_part4 to u_part7 at MX.
    proc layout {width height {columns 4}} {
        variable grid_x
        variable grid_y
        variable margin
        variable strip
        variable spine
        variable channel
        variable west
        variable east

        set x0 [expr {$margin + $west}]
        set pitch [snap [expr {$width + $channel}] $grid_x]
        set lower_y [expr {$margin + $strip}]
        set upper_y [snap [expr {$lower_y + $height + $spine}] $grid_y]
        set die_width [snap [expr {$x0 + ($columns - 1) * $pitch + $width + $east + $margin}] $grid_x]
        set die_height [snap [expr {$upper_y + $height + $strip + $margin}] $grid_y]

        set place {}
        for {set column 0} {$column < $columns} {incr column} {
            set x [format %.3f [expr {$x0 + $column * $pitch}]]
            dict set place u_part$column [list $x $upper_y R0]
            dict set place u_part[expr {$column + $columns}] [list $x [format %.3f $lower_y] MX]
        }
        return [dict create \
            die [list 0 0 $die_width $die_height] \
            core [list $margin $margin [format %.3f [expr {$die_width - $margin}]] \
                [format %.3f [expr {$die_height - $margin}]]] \
            place $place \
            channel [format %.3f [expr {$pitch - $width}]] \
            spine [format %.3f [expr {$upper_y - $lower_y - $height}]]]
    }

    # SIZE of macro mpa_part in a LEF file
    proc lef_size {file} {
        set text [read [set channel [open $file]]]
        close $channel
        if {![regexp {MACRO\s+mpa_part\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
            error "no SIZE for mpa_part in $file"
        }
        return [list $width $height]
    }
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[llength $argv] != 1 || ![file exists [lindex $argv 0]]} {
        puts stderr "top_geometry: the partition's LEF is missing ([lindex $argv 0]); run make part-abstract"
        exit 1
    }
    set outline [top_geometry::layout {*}[top_geometry::lef_size [lindex $argv 0]]]
    puts "[dict get $outline die] [dict get $outline core]"
}
