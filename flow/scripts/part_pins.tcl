# Pins of the partition on M5, the link on the north edge and every other
# port on the spine (south) edge. M6 is left to the power pins.

proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet $name] {
        lappend bits [get_name $port]
    }
    return [lsort -dictionary $bits]
}

# Place names in order along one edge, centred, at a pitch of whole M5 tracks
# between min_tracks and 3, never wider than the edge allows.
proc place_row {names edge min_tracks} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set x0 [expr {double([$die xMin]) / $dbu}]
    set x1 [expr {double([$die xMax]) / $dbu}]
    set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
    set track 0.048
    set usable [expr {0.92 * ($x1 - $x0)}]
    set tracks [expr {min(3, int($usable / [llength $names] / $track))}]
    if {$tracks < $min_tracks} {
        utl::error FLW 811 "[llength $names] pins do not fit on the $edge edge"
    }
    set pitch [expr {$tracks * $track}]
    set x [expr {($x0 + $x1) / 2.0 - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "%d pins on the %s edge at a pitch of %.3f um" [llength $names] $edge $pitch]
}

# Outer edge: the link, valid and credit between the two halves of the beat
set data [bus_bits ms_data*]
set north [concat [lrange $data 0 71] ms_valid ms_credit [lrange $data 72 end]]
place_row $north north 2

# Spine edge. pair_data bit k of the six slots sit side by side (index
# 128 * slot + k), so one wire from each bank read register reaches all six
# crossbar selects of that bit. The ring goes at the west end, the clocks,
# controls, sideband and scan in the middle.
set ring [concat [bus_bits ring_in*] rst_ring_n clk_ring [bus_bits ring_out*] \
    {scan_in[5]} {scan_out[5]}]
set low {}
set high {}
for {set bit 0} {$bit < 128} {incr bit} {
    for {set slot 0} {$slot < 6} {incr slot} {
        set name "pair_data\[[expr {128 * $slot + $bit}]\]"
        if {$bit < 64} {
            lappend low $name
        } else {
            lappend high $name
        }
    }
}
set sideband {}
for {set bit 768} {$bit < 805} {incr bit} {
    lappend sideband "pair_data\[$bit\]"
}
set middle [concat clk_core rst_core_n pair_turn pair_stop pair_valid $sideband \
    pair_head_valid [bus_bits pair_head_seq*] scan_en \
    {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} \
    {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]}]
place_row [concat $ring $low $middle $high] south 2

# Every port must have been placed here
set missing {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend missing [$port getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 812 "ports without a place: [lrange $missing 0 9]"
}
