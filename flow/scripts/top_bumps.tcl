# Feed points for sign-off's static IR drop. The chip's bumps are modelled as
# a staggered array at a 40 um pitch with 16 um pads: every other row shifts
# by half a pitch, and VDD and VSS alternate along each row. A bump feeds the
# M9 straps of its own net that lie under its pad, at three points along each,
# since M9 is thin enough that the pad's width counts. Writes TOP_BUMPS as
# sign-off's [power] sources.

set pitch 40.0
set pad 16.0
set layer M9

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# M9 straps of each supply net: x0 x1 y0 y1 in um
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lappend straps($net) [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}

# Array centred on the die, pads wholly inside it
set columns [expr {int(($die_width - $pad) / $pitch)}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch - $pitch / 2) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set half [expr {$pad / 2}]

# Shift the columns so that every pad sits between two straps of its own net:
# the bump pitch is a whole number of strap pitches, so one phase serves all.
proc centres {list} {
    lsort -real [lmap strap $list { expr {([lindex $strap 0] + [lindex $strap 1]) / 2} }]
}
set vdd_centres [centres $straps(VDD)]
set strap_pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
set phase [expr {([lindex $vdd_centres 0] + [lindex [centres $straps(VSS)] 0]) / 2}]
set x0 [expr {$x0 + fmod(fmod($phase - $x0, $strap_pitch) + $strap_pitch, $strap_pitch)}]
if {$x0 + ($columns - 1) * $pitch + $pitch / 2 + $half > $die_width} {
    set x0 [expr {$x0 - $strap_pitch}]
}

set bumps 0
foreach net {VDD VSS} {
    set points($net) {}
}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + $column * $pitch + ($row % 2) * $pitch / 2}]
        if {$x - $half < 0 || $x + $half > $die_width || $y - $half < 0 || $y + $half > $die_height} {
            continue
        }
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        incr bumps
        foreach strap $straps($net) {
            lassign $strap sx0 sx1 sy0 sy1
            if {$sx1 < $x - $half || $sx0 > $x + $half} {
                continue
            }
            set sx [expr {($sx0 + $sx1) / 2}]
            foreach dy [list [expr {-$half + 2}] 0 [expr {$half - 2}]] {
                set py [expr {$y + $dy}]
                if {$py >= $sy0 && $py <= $sy1} {
                    lappend points($net) [format {["%s", %.3f, %.3f]} $layer $sx $py]
                }
            }
        }
    }
}

set out [open $::env(TOP_BUMPS) w]
puts $out "# Feed points of $bumps modelled bumps ($pitch um staggered, $pad um pads), from flow/scripts/top_bumps.tcl"
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "    [join $points($net) ",\n    "]"
    puts $out "\]"
}
close $out
puts "$bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points in $::env(TOP_BUMPS)"
