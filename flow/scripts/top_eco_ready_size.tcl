# setup_ready's fan-out tree (top_ready_tree.tcl) resized where a smaller
# master is faster, sourced by top_eco.tcl after the repairs
# (TOP_ECO_READY_SIZE=1), on the sign-off parasitics.
#
# The tree's cells drive long wires, and a larger cell loads the wire before
# it more than it speeds the one after it. On release_10's routed top at
# sign-off (setup -1.7 ps at SS on g_out_group[7]), the root
# top_ready_72 as BUFx16f instead of BUFx24 gave every output group 2.5 to
# 2.9 ps more (the input buffer then drives less), and the north upper
# buffer top_ready_71 as BUFx12f instead of BUFx16f gave groups 6 and 7
# 2.5 to 2.9 ps more, in an STA of that layout with its parasitics kept. The
# timing repair does not find these, since it only sizes up or swaps the
# threshold voltage on this tree.
#
# Each cell of the tree (and the input buffer) that lies on a path from
# setup_ready that misses setup at SS tries the smaller sizes of its own
# kind at its own threshold voltage. A master fits if, timed again on the
# same parasitics, setup's total negative slack at SS improves and its worst
# slack gets no worse, and the worst hold slack at FF and at SS stays at or
# above the lower of its value before and TOP_ECO_LEAF_HOLD ps. Of those
# that fit, the cell keeps the one with the best total negative slack.
# Passes repeat, at most four, until one keeps nothing. A resized cell is
# legalized and its nets routed again with the ECO's other changes.

set ready_hold $::env(TOP_ECO_LEAF_HOLD)
set ready_slow [sta::find_scene slow]
set ready_fast [sta::find_scene fast]
if {$ready_slow eq "NULL" || $ready_fast eq "NULL"} {
    error "top_eco_ready_size: no slow or fast scene"
}

proc top_ready_state {} {
    global ready_slow ready_fast
    list [expr {[sta::worst_slack_scene $ready_slow max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $ready_slow max] * 1e12}] \
        [expr {[sta::worst_slack_scene $ready_fast min] * 1e12}] \
        [expr {[sta::worst_slack_scene $ready_slow min] * 1e12}]
}

# The smaller masters of a buffer or inverter at its own threshold voltage,
# as the flow's dont-use list allows
proc top_ready_smaller {master} {
    if {[regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master match size f vt]} {
        set kind BUF
        set sizes {24 16f 12f 12 10 8 6f 5 4f 4 3 2}
    } elseif {[regexp {^INVx([0-9]+)_ASAP7_75t_(SL|L|R)$} $master match size vt]} {
        set kind INV
        set f ""
        set sizes {13 11 8 6 5 4 3 2}
    } else {
        return {}
    }
    set index [lsearch -exact $sizes $size$f]
    if {$index < 0} {
        return {}
    }
    set allowed {}
    foreach other [lrange $sizes [expr {$index + 1}] end] {
        set name ${kind}x${other}_ASAP7_75t_$vt
        if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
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

set ready_block [ord::get_db_block]
set ready_port [$ready_block findBTerm setup_ready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} {
    error "top_eco_ready_size: no setup_ready port"
}
set ready_input ""
foreach iterm [[$ready_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set ready_input [[$iterm getInst] getName]
    }
}

set ready_kept 0
set ready_tried 0
for {set pass 1} {$pass <= 4} {incr pass} {
    # The tree's cells on the failing paths from setup_ready, from the root
    # down: the order in which a path meets them
    set cells {}
    foreach end [find_timing_paths -from [get_ports setup_ready] -path_delay max -scenes slow \
                     -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            if {($name eq $ready_input || [string match top_ready_* $name]) && ![dict exists $cells $name]} {
                dict set cells $name 1
            }
        }
    }
    set kept 0
    foreach name [dict keys $cells] {
        set before [[[$ready_block findInst $name] getMaster] getName]
        lassign [top_ready_state] ws tns wh_fast wh_slow
        if {$tns >= 0} {
            break
        }
        set best ""
        set best_tns $tns
        foreach smaller [top_ready_smaller $before] {
            replace_cell $name $smaller
            incr ready_tried
            lassign [top_ready_state] ws2 tns2 wh_fast2 wh_slow2
            set fits [expr {$tns2 > $best_tns + 0.01 && $ws2 >= $ws
                && $wh_fast2 >= min($wh_fast, $ready_hold) && $wh_slow2 >= min($wh_slow, $ready_hold)}]
            puts [format "ready size: %s %s to %s: setup %.1f to %.1f ps, tns %.1f to %.1f ps, hold FF %.1f to %.1f ps, SS %.1f to %.1f ps%s" \
                $name $before $smaller $ws $ws2 $tns $tns2 $wh_fast $wh_fast2 $wh_slow $wh_slow2 \
                [expr {$fits ? " (fits)" : ""}]]
            if {$fits} {
                set best $smaller
                set best_tns $tns2
            }
            replace_cell $name $before
        }
        if {$best ne ""} {
            replace_cell $name $best
            incr kept
            incr ready_kept
            puts "ready size: $name kept as $best"
        }
    }
    if {!$kept} {
        break
    }
}
puts "ready size: $ready_kept of $ready_tried tree resizes kept"
