# Register clock pins over the clock slew threshold, mended one pin at a
# time in the last round (PART_ECO_IF_NEEDED with PART_ECO_CLOCK_SLEW set),
# sourced by part_eco.tcl ahead of the repairs, on the sign-off parasitics.
#
# release_10's fourth round read no clock pin over 60 ps at SS on its own
# timing, but its routed result put u_link_rx/input_beat[112]/CLK at
# 72.4 ps at SS and 63.8 ps at TT (limit 60 ps at TT). Its leaf,
# clknet_leaf_51_clk_core_regs, also feeds eight of the macros' clock
# buffers up to 46 um away and a dummy load, so the third and fourth rounds
# leave it as built, and the register lies 17 um from the leaf's driver,
# inside the fourth round's 20 um reach for far registers. The fifth round
# had found setup and hold met and changed nothing.
#
# For each register clock pin over PART_ECO_CLOCK_SLEW ps at SS, two kinds
# of change are tried, each timed again on the same parasitics and taken
# back unless it fits:
#   - the pin moves to another leaf of the same parent net (a buffer whose
#     output drives register clock pins), nearest first, up to four;
#   - the pin's leaf driver takes the next larger buffer of its threshold
#     voltage.
# Slews are the worst of the corners (SS's), as part_eco_split.tcl reads
# them.
# A change fits if the pin's slew at SS comes under the threshold, no other
# register clock pin goes over it, the worst setup and hold slack at SS and
# FF stay at or above the lower of their value before and 0 ps (setup) or
# PART_ECO_CLOCK_SLEW_HOLD ps (hold), and the pin's late clock arrival at
# SS stays within PART_ECO_CLOCK_SLEW_SKEW ps of the mean of the level's
# registers. The first change that fits is kept. A moved pin's two nets and
# a resized driver's nets are routed again with the round's other changes.

set clock_slew_limit $::env(PART_ECO_CLOCK_SLEW)
set clock_slew_hold $::env(PART_ECO_CLOCK_SLEW_HOLD)
set clock_slew_skew $::env(PART_ECO_CLOCK_SLEW_SKEW)
set clock_slew_slow [sta::find_scene slow]
set clock_slew_fast [sta::find_scene fast]
if {$clock_slew_slow eq "NULL" || $clock_slew_fast eq "NULL"} {
    error "part_eco_clock_slew: no slow or fast scene"
}

# Worst setup and hold slack at SS and FF, in ps
proc part_clock_slew_state {} {
    global clock_slew_slow clock_slew_fast
    list [expr {[sta::worst_slack_scene $clock_slew_slow max] * 1e12}] \
        [expr {[sta::worst_slack_scene $clock_slew_fast max] * 1e12}] \
        [expr {[sta::worst_slack_scene $clock_slew_slow min] * 1e12}] \
        [expr {[sta::worst_slack_scene $clock_slew_fast min] * 1e12}]
}

# Register clock pins at this level, the macros' own aside
proc part_clock_slew_pins {} {
    set pins {}
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
            || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Pins over the limit, by name, each with its pin and its slew in ps (the
# worst of the corners, which is SS's, as part_eco_split.tcl reads it)
proc part_clock_slew_over {pins limit} {
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            dict set over [get_full_name $pin] [list $pin $slew]
        }
    }
    return $over
}

proc part_clock_slew_mean {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "part_eco_clock_slew: no register clock pin has an arrival"
    }
    expr {$sum / $count}
}

proc part_clock_slew_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc part_clock_slew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A larger buffer of the same threshold voltage
proc part_clock_slew_larger {master} {
    if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master match size f vt]} {
        return ""
    }
    foreach other {12f 16f 24} {
        regexp {^([0-9]+)} $other match other_size
        if {$other_size > $size || ($other_size == $size && $f eq "" && $other ne $size)} {
            set name BUFx${other}_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}

set clock_slew_pins [part_clock_slew_pins]
set clock_slew_start [part_clock_slew_over $clock_slew_pins $clock_slew_limit]
puts "clock slew: [dict size $clock_slew_start] register clock pins over $clock_slew_limit ps at SS"
set clock_slew_mended 0
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $clock_slew_start {
    lassign $entry pin slew
    set over_now [part_clock_slew_over $clock_slew_pins $clock_slew_limit]
    if {![dict exists $over_now $name]} {
        puts "clock slew: $name now under the threshold"
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set driver [part_clock_slew_driver $net]
    if {$driver eq "NULL"} {
        puts "clock slew: $name has no driver"
        continue
    }
    set place [part_clock_slew_centre $inst]
    lassign [part_clock_slew_state] ws_slow ws_fast wh_slow wh_fast
    set mean [part_clock_slew_mean $clock_slew_pins]

    # Candidates: the parent's other leaves, nearest first, then the
    # driver one size up
    set candidates {}
    set parent NULL
    foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    if {$parent ne "NULL"} {
        set siblings {}
        foreach other [$parent getITerms] {
            set sibling [$other getInst]
            if {![$other isInputSignal] || $sibling eq $driver || [$sibling findITerm Y] eq "NULL"} {
                continue
            }
            set sibling_net [[$sibling findITerm Y] getNet]
            if {$sibling_net eq "NULL"} {
                continue
            }
            set leaf 0
            foreach sink [$sibling_net getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]
                    && ![[[$sink getInst] getMaster] isBlock]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf} {
                continue
            }
            lassign [part_clock_slew_centre $sibling] sx sy
            set distance [expr {(abs($sx - [lindex $place 0]) + abs($sy - [lindex $place 1])) / double($dbu)}]
            lappend siblings [list $sibling_net $distance]
        }
        foreach sibling [lrange [lsort -real -index 1 $siblings] 0 3] {
            lappend candidates [list move {*}$sibling]
        }
    }
    set larger [part_clock_slew_larger [[$driver getMaster] getName]]
    if {$larger ne ""} {
        lappend candidates [list resize $larger 0]
    }

    set kept ""
    foreach candidate $candidates {
        lassign $candidate kind target distance
        set before_master [[$driver getMaster] getName]
        if {$kind eq "move"} {
            $iterm disconnect
            $iterm connect $target
            set label "to [$target getName] ([format %.1f $distance] um)"
        } else {
            replace_cell [$driver getName] $target
            set label "driver [$driver getName] $before_master to $target"
        }
        lassign [part_clock_slew_state] ws_slow2 ws_fast2 wh_slow2 wh_fast2
        set pin_slew [get_property $pin slew_max]
        set over_after [part_clock_slew_over $clock_slew_pins $clock_slew_limit]
        set new_over 0
        dict for {other value} $over_after {
            if {![dict exists $over_now $other]} {
                incr new_over
            }
        }
        set skew [expr {[get_property $pin arrival_max_rise] - $mean}]
        set fits [expr {$pin_slew <= $clock_slew_limit && !$new_over
            && $ws_slow2 >= min($ws_slow, 0) && $ws_fast2 >= min($ws_fast, 0)
            && $wh_slow2 >= min($wh_slow, $clock_slew_hold) && $wh_fast2 >= min($wh_fast, $clock_slew_hold)
            && abs($skew) <= $clock_slew_skew}]
        puts [format "clock slew: %s %s: slew %.1f to %.1f ps, %d other pins over, setup %.1f/%.1f to %.1f/%.1f ps, hold %.1f/%.1f to %.1f/%.1f ps (SS/FF), %.1f ps from the mean%s" \
            $name $label [lindex [dict get $over_now $name] 1] $pin_slew $new_over $ws_slow $ws_fast $ws_slow2 $ws_fast2 \
            $wh_slow $wh_fast $wh_slow2 $wh_fast2 $skew [expr {$fits ? ": kept" : ""}]]
        if {$fits} {
            set kept $label
            break
        }
        if {$kind eq "move"} {
            $iterm disconnect
            $iterm connect $net
        } else {
            replace_cell [$driver getName] $before_master
        }
    }
    if {$kept ne ""} {
        incr clock_slew_mended
    } else {
        puts "clock slew: $name left over the threshold, no change fits"
    }
}
set clock_slew_left [part_clock_slew_over $clock_slew_pins $clock_slew_limit]
puts "clock slew: $clock_slew_mended mended, [dict size $clock_slew_left] left over $clock_slew_limit ps at SS"
