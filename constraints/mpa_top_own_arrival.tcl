# The top's own registers' mean clock arrival, for sessions that also see
# the partitions' registers (flat timing and the view comparison)

# Sign-off reads the top with each partition as a hardened block and counts
# the port budgets from the top's own registers alone. Read flat, the
# partitions' 41,000 registers would move that mean by their own latency
# (9 ps later at SS and 14 ps at FF on dev_10's routed top) and every port path
# with it, so these sessions count from the same registers as sign-off: the
# top's flops and latches, without clock gates, macros and partitions.
proc mpa_top_own_arrival {clock} {
    set pins {}
    set sum 0.0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match u_part*/* $name] || [string match ICG* $cell]
            || $cell eq "mpa_part" || [string match fakeregfile* $cell]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
            continue
        }
        set time [expr {($late + $early) / 2.0}]
        lappend pins [list $time $pin $name]
        set sum [expr {$sum + $time}]
    }
    if {![llength $pins]} {
        error "mpa_top_own_arrival: $clock reaches no register of the top"
    }
    set mean [expr {$sum / [llength $pins]}]
    set best ""
    foreach entry $pins {
        lassign $entry time pin name
        set off [expr {abs($time - $mean)}]
        if {$best eq "" || $off < $best_off || ($off == $best_off && $name < $best_name)} {
            lassign [list $pin $off $name] best best_off best_name
        }
    }
    set ::mpa_budget_reference($clock) [list $best_name [format %.1f $mean] [llength $pins]]
    return [list -clock $clock -reference_pin $best]
}
