# Registers far from their clock leaf go to the nearest leaf of the same
# branch, sourced by top_eco.tcl ahead of the east branch shift
# (TOP_ECO_SINK_MOVE=1), on the sign-off parasitics.
#
# The top's clock tree gave u_order_ctrl.written_q, on clk_core_east_regs,
# a leaf 101 um away (clkbuf_leaf_3_clk_core_east_regs, among the output
# register's group 6 and 7 flops), where every other register of the top
# stands within 54 um of its leaf (dev_10's routed top). Its clock came
# 13 ps after the rest of that leaf, and so it was the branch's latest
# register in every run since release_7: the east branch shift
# (top_eco_east_shift.tcl) moved the whole branch earlier for it, and
# setup_ready's paths, which end on the same branch, lost as much.
#
# Each register clock pin on a leaf buffer (clkbuf_leaf_N_BRANCH) more than
# TOP_ECO_SINK_REACH um from it (Manhattan, cell origins) moves to the
# nearest leaf buffer of the same BRANCH, if that one is nearer and within
# the reach. Both leaves' nets lose their routes with the ECO's other
# changed nets and are routed again. The moved pins are listed, with the
# register's late clock arrival at SS before and after.

set sink_reach $::env(TOP_ECO_SINK_REACH)
set sink_dbu [$block getDbUnitsPerMicron]

# Leaf buffers by branch
set sink_leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] match branch]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    dict lappend sink_leaves $branch $inst
}
if {![dict size $sink_leaves]} {
    error "top_eco_sink_move: no clkbuf_leaf_ buffers in the database"
}

proc top_sink_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($::sink_dbu)}
}

set sink_moves {}
dict for {branch leaves} $sink_leaves {
    foreach leaf $leaves {
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set sink [$iterm getInst]
            if {[[$sink getMaster] isBlock] || ![[$sink getMaster] isSequential]
                || [string match ICG* [[$sink getMaster] getName]]} {
                continue
            }
            set distance [top_sink_distance $leaf $sink]
            if {$distance <= $sink_reach} {
                continue
            }
            set nearest NULL
            set nearest_distance $distance
            foreach other $leaves {
                set other_distance [top_sink_distance $other $sink]
                if {$other_distance < $nearest_distance} {
                    set nearest $other
                    set nearest_distance $other_distance
                }
            }
            if {$nearest eq "NULL" || $nearest_distance > $sink_reach} {
                puts [format "sink move: %s %.1f um from %s, no leaf of %s within %.0f um" \
                    [$sink getName] $distance [$leaf getName] $branch $sink_reach]
                continue
            }
            lappend sink_moves [list $iterm $leaf $distance $nearest $nearest_distance]
        }
    }
}

foreach move $sink_moves {
    lassign $move iterm leaf distance nearest nearest_distance
    set sink [$iterm getInst]
    set pin [get_pins [$sink getName]/CLK]
    set before [get_property $pin arrival_max_rise]
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    set after [get_property $pin arrival_max_rise]
    puts [format "sink move: %s from %s (%.1f um) to %s (%.1f um), late clock at SS %.1f to %.1f ps" \
        [$sink getName] [$leaf getName] $distance [$nearest getName] $nearest_distance $before $after]
}
puts "sink move: [llength $sink_moves] register clock pins moved"
