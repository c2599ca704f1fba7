# The clock leaves of registers that still miss setup a little later, sourced
# by top_eco.tcl after the repairs (TOP_ECO_LEAF_SKEW=1), on the sign-off
# parasitics.
#
# setup_ready's paths end on the output register, on clk_core_east_regs,
# and their window is narrow: a later clock there gives setup, but costs
# hold from the same port and port skew. On dev_10's routed top after its
# first ECO round the repair had stopped at -2.4 ps at SS on
# u_out_fifo.g_out_group[7].data[6]: every cell of the data path was
# already SLVT, and the capture leaf clkbuf_leaf_3_clk_core_east_regs
# (SLVT since the band rule of top_eco_east_shift.tcl) also clocks the
# branch's latest register, u_order_ctrl.written_q.
#
# Each leaf buffer (a buffer whose output drives register clock pins only,
# besides the tree's dummy loads) that clocks an endpoint missing setup at
# SS tries the masters that make it slower: its next slower threshold
# voltage at the same size (same footprint and pins), and the smaller sizes
# at its own. A master fits if, timed again on the same parasitics:
#   - setup's total negative slack at SS improves and its worst slack gets
#     no worse,
#   - the worst hold slack at FF and at SS stays at or above the lower of
#     its value before and TOP_ECO_LEAF_HOLD ps,
#   - the latest register on the leaf stands no more than
#     TOP_ECO_LEAF_LIMIT ps after the mean late arrival of clk_core's
#     registers (the figure of top_eco_east_shift.tcl, which errs late
#     against sign-off's midway figure);
# and of those that fit, the leaf keeps the one with the best total
# negative slack. Passes repeat, at most four, until one keeps nothing. A
# resized leaf is legalized and its nets routed again with the ECO's other
# changes.

set leaf_hold $::env(TOP_ECO_LEAF_HOLD)
set leaf_limit $::env(TOP_ECO_LEAF_LIMIT)
set leaf_slow [sta::find_scene slow]
set leaf_fast [sta::find_scene fast]
if {$leaf_slow eq "NULL" || $leaf_fast eq "NULL"} {
    error "top_eco_leaf_skew: no slow or fast scene"
}

# Worst setup slack, setup's total negative slack, worst hold slack at FF
# and at SS, in ps (the STA's own unit is the second)
proc top_leaf_state {} {
    global leaf_slow leaf_fast
    list [expr {[sta::worst_slack_scene $leaf_slow max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $leaf_slow max] * 1e12}] \
        [expr {[sta::worst_slack_scene $leaf_fast min] * 1e12}] \
        [expr {[sta::worst_slack_scene $leaf_slow min] * 1e12}]
}

proc top_leaf_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "top_eco_leaf_skew: no register on clk_core has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# The leaf buffer that drives a register's clock pin, and its register clock
# pins; NULL where the driver is no leaf buffer.
proc top_leaf_of {inst} {
    if {$inst eq "NULL" || $inst eq ""} {
        return NULL
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return NULL
    }
    set net [$clock getNet]
    set driver NULL
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set sink [$iterm getInst]
        # The tree's dummy loads (an inverter whose output is open)
        set open 1
        foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set open 0
            }
        }
        if {![[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock] && $open} {
            continue
        }
        if {[[$sink getMaster] isBlock] || ![[$sink getMaster] isSequential]
            || [string match ICG* [[$sink getMaster] getName]]
            || [[$iterm getMTerm] getName] ne "CLK"} {
            return NULL
        }
        lappend pins [get_pins [$sink getName]/CLK]
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return NULL
    }
    return [list $driver $pins]
}

# The masters a leaf buffer may take to come later: its next slower
# threshold voltage at the same size (same footprint), and the smaller sizes
# at its own threshold voltage, as the flow's dont-use list allows.
proc top_leaf_slower {master} {
    set candidates {}
    if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master match size f vt]} {
        return $candidates
    }
    set slower [dict get {SL L L R R {}} $vt]
    if {$slower ne ""} {
        lappend candidates BUFx$size${f}_ASAP7_75t_$slower
    }
    foreach other {12f 12 10 8 6f 5 4f 4 3 2} {
        regexp {^([0-9]+)} $other match other_size
        if {$other_size < $size || ($other_size == $size && $f eq "f" && $other eq $size)} {
            lappend candidates BUFx${other}_ASAP7_75t_$vt
        }
    }
    set allowed {}
    foreach name $candidates {
        if {[[ord::get_db] findMaster $name] eq "NULL"} {
            continue
        }
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {!$banned} {
            lappend allowed $name
        }
    }
    return $allowed
}

set leaf_kept 0
set leaf_tried 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set leaves {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                     -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock eq "NULL" || [get_name $clock] ne "clk_core"} {
            continue
        }
        set pin [get_property $end endpoint]
        set leaf [top_leaf_of [sta::sta_to_db_inst [$pin instance]]]
        if {$leaf ne "NULL" && ![dict exists $leaves [[lindex $leaf 0] getName]]} {
            dict set leaves [[lindex $leaf 0] getName] $leaf
        }
    }
    set kept 0
    dict for {name leaf} $leaves {
        lassign $leaf driver pins
        set before [[$driver getMaster] getName]
        lassign [top_leaf_state] ws tns wh_fast wh_slow
        set best ""
        set best_tns $tns
        foreach slower [top_leaf_slower $before] {
            replace_cell $name $slower
            incr leaf_tried
            lassign [top_leaf_state] ws2 tns2 wh_fast2 wh_slow2
            set mean [top_leaf_mean]
            set latest -1e9
            foreach pin $pins {
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
            set skew [expr {$latest - $mean}]
            set fits [expr {$tns2 > $best_tns + 0.01 && $ws2 >= $ws
                && $wh_fast2 >= min($wh_fast, $leaf_hold) && $wh_slow2 >= min($wh_slow, $leaf_hold)
                && $skew <= $leaf_limit}]
            puts [format "leaf skew: %s (%d registers) %s to %s: setup %.1f to %.1f ps, tns %.1f to %.1f ps, hold FF %.1f to %.1f ps, SS %.1f to %.1f ps, latest %.1f ps after the mean%s" \
                $name [llength $pins] $before $slower $ws $ws2 $tns $tns2 $wh_fast $wh_fast2 $wh_slow $wh_slow2 \
                $skew [expr {$fits ? " (fits)" : ""}]]
            if {$fits} {
                set best $slower
                set best_tns $tns2
            }
            replace_cell $name $before
        }
        if {$best ne ""} {
            replace_cell $name $best
            incr kept
            incr leaf_kept
            puts "leaf skew: $name kept as $best"
        }
    }
    if {!$kept} {
        break
    }
}
puts "leaf skew: $leaf_kept of $leaf_tried leaf swaps kept"
