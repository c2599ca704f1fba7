# Output FIFO in bit slices at the east end. Each bit's output register sits
# against the east edge in the row of its setup_data pin, with the bit's seven
# storage flops in line to its west, and the slices stay fixed. Left to
# itself, the placer spreads the storage flops along the spine, since they
# hang on the merge chain, and the output registers then end up far from
# their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_edge [expr {[[[$block findInst u_part3] getBBox] xMax] + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set gap [expr {round(0.54 * $dbu)}]

# Flops of each bit: the output register first, then the entries
set slices {}
set group_width 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    # The database keeps the brackets of these names escaped.
    set name [string map {\\ {}} $name]
    if {[regexp {^u_out_fifo\.g_out_group\[(\d+)\]\.data\[(\d+)\]} $name -> group bit]} {
        dict set slices [list $group $bit] out $inst
    } elseif {[regexp {^u_out_fifo\.g_entry\[(\d+)\]\.g_group\[(\d+)\]\.data\[(\d+)\]} $name -> entry group bit]} {
        dict set slices [list $group $bit] entry$entry $inst
    } else {
        continue
    }
    set group_width [expr {max($group_width, $bit + 1)}]
}
if {![dict size $slices]} {
    utl::error FLW 20 "no output FIFO flops found under u_out_fifo"
}

# East end rows, and what already occupies them (taps and end caps)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east_edge} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
    }
}
set rows [lsort -integer -index 0 $rows]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $east_edge} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The eastmost start on the site grid from x0 where width fits between the
# taken spans of a row before x, or -1
proc fit {spans x0 x step width} {
    set x [expr {$x0 + (($x - $width - $x0) / $step) * $step}]
    while {$x >= $x0} {
        set clash ""
        foreach span $spans {
            lassign $span a b
            if {$a < $x + $width && $b > $x} {
                set clash $a
                break
            }
        }
        if {$clash eq ""} {
            return $x
        }
        set x [expr {$x0 + (($clash - $width - $x0) / $step) * $step}]
    }
    return -1
}

set placed 0
foreach key [lsort -dictionary [dict keys $slices]] {
    lassign $key group bit
    set index [expr {$group * $group_width + $bit}]
    set flops [dict get $slices $key]
    set order [list [dict get $flops out]]
    foreach entry [lsort -dictionary [lsearch -all -inline [dict keys $flops] entry*]] {
        lappend order [dict get $flops $entry]
    }
    set width 0
    foreach inst $order {
        incr width [[$inst getMaster] getWidth]
    }

    # Nearest row to the pin with room for the slice, searching outwards
    set pin [[lindex [[$block findBTerm "setup_data\[$index\]"] getBPins] 0] getBBox]
    set target [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest [lsort -integer -index 1 [lmap row $rows { list $row [expr {abs([lindex $row 0] - $target)}] }]]
    set spot ""
    foreach candidate $nearest {
        lassign [lindex $candidate 0] y x0 x1 orient site
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x [fit $spans $x0 $x1 [$site getWidth] $width]
        if {$x >= 0} {
            set spot [list $y $x $x1 $orient]
            break
        }
    }
    if {$spot eq ""} {
        utl::error FLW 21 "no room at the east end for setup_data\[$index\]"
    }
    lassign $spot y x x1 orient
    foreach inst $order {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        incr placed
    }
    dict lappend taken $y [list [expr {$x - $width - $gap}] [expr {$x + $gap}]]
}
puts "placed [dict size $slices] output FIFO slices, $placed flops, at the east end"

