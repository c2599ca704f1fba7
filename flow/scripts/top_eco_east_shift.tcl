# The east end's branch a little earlier, sourced by top_eco.tcl ahead of the
# repairs, on the sign-off parasitics.
#
# Sign-off's port skew counts each port register's clock against the mean of
# the level's registers, and the output register on clk_core_east_regs is
# clocked 30 ps after the rest for setup_ready's budget
# (top_clock_common.tcl). On release_5 its leaves read 27 to 51 ps after the
# mean, and 41 registers stood over the 44.45 ps limit (port_skew_1). The
# delay cells between the trunk and the branch's root serve that branch
# alone, so each that takes its SLVT twin (same footprint and pins, so no
# wire changes) moves the whole branch earlier by the difference of their
# delays. Cells are swapped one at a time, from the root upwards, until the
# branch's latest register stands no more than TOP_ECO_EAST_TARGET ps after
# the mean; the repairs that follow then buy back setup_ready's paths, which
# lose the same.
#
# The figure here is each register's late arrival at SS less the mean of the
# late arrivals of every register on clk_core. Sign-off takes the midway of
# the early and the late arrival, which stands closer to the mean by about
# the OCV on the clock, so this reading errs late. On release_7's routed top
# it read 53.1 ps (u_order_ctrl.written_q), and each swap took 2.9 ps off.

proc top_east_arrival_spread {east_pins} {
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
        error "top_eco_east_shift: no register on clk_core has a clock arrival"
    }
    set mean [expr {$sum / $count}]
    set latest -1e9
    set latest_pin ""
    foreach pin $east_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    # Arrivals come in the SDC's unit, ps
    return [list [expr {$latest - $mean}] $mean $latest_pin $count]
}

set east_root [$block findInst clkbuf_0_clk_core_east_regs]
if {$east_root eq "NULL"} {
    error "top_eco_east_shift: no clkbuf_0_clk_core_east_regs in the database"
}

# The registers under the branch: every register clock pin in the fan-out
# of the root's output, through the tree's buffers
set east_pins {}
set queue [list [[$east_root findITerm Y] getNet]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match ICG* [$master getName]] || ![$master isSequential]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend east_pins [get_pins [$inst getName]/CLK]
        }
    }
}
if {[llength $east_pins] < 100} {
    error "top_eco_east_shift: only [llength $east_pins] registers under clkbuf_0_clk_core_east_regs"
}

# The delay cells that serve this branch alone: upwards from the root while
# each net has one reader
set chain {}
set inst $east_root
while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
    }
    if {[string match top_clock_delay_* [$driver getName]]} {
        lappend chain $driver
    }
    set inst $driver
}

# The branch's own buffers, each with the registers below it and its depth
# under the root, from the root down
proc top_east_buffers {root} {
    set buffers {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry inst depth
        set registers {}
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set below [list $output]
        while {[llength $below]} {
            set below [lassign $below net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                set master [$sink getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[string match ICG* [$master getName]] || ![$master isSequential]} {
                    foreach out [$sink getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend below [$out getNet]
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend registers [get_pins [$sink getName]/CLK]
                }
            }
        }
        lappend buffers [list $inst $depth $registers]
        foreach iterm [$output getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isInputSignal] && ![[$sink getMaster] isSequential]
                && ![[$sink getMaster] isBlock] && [$sink findITerm Y] ne "NULL"} {
                lappend queue [list $sink [expr {$depth + 1}]]
            }
        }
    }
    return $buffers
}

proc top_east_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# First the branch's own spread: from the root down, a buffer whose
# registers stand on average more than TOP_ECO_EAST_BAND ps after the
# branch's mean takes its SLVT twin, so the latest groups come earlier and
# the earliest stay, and setup_ready's worst paths, which end on the
# earliest leaves, lose nothing.
#
# A later round (TOP_ECO_IF_NEEDED) whose latest register already stands
# within TOP_ECO_EAST_TARGET swaps none: the band rule only narrows the
# branch for the target, and each swap moves registers that end
# setup_ready's paths earlier (dev_10's second round: three swaps at
# 39.2 ps against 42, setup -2.4 to -5.6 ps).
set band $::env(TOP_ECO_EAST_BAND)
set target $::env(TOP_ECO_EAST_TARGET)
set band_rule 1
if {[env_var_equals TOP_ECO_IF_NEEDED 1]} {
    lassign [top_east_arrival_spread $east_pins] spread mean latest_pin count
    if {$spread <= $target} {
        set band_rule 0
        puts [format "east branch: later round, latest %s at %.1f ps after the mean, within %.1f ps: no band swaps" \
            $latest_pin $spread $target]
    }
}
set branch_swaps 0
foreach entry [top_east_buffers $east_root] {
    lassign $entry inst depth registers
    if {!$band_rule || $inst eq $east_root || ![llength $registers]} {
        continue
    }
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL faster]
        || [[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
    }
    set branch_mean [top_east_mean $east_pins]
    set group_mean [top_east_mean $registers]
    if {$group_mean - $branch_mean > $band} {
        replace_cell [$inst getName] $faster
        incr branch_swaps
        puts [format "east branch: %s (depth %d, %d registers) at %.1f ps after the branch's mean to %s" \
            [$inst getName] $depth [llength $registers] [expr {$group_mean - $branch_mean}] $faster]
    }
}
puts "east branch: $branch_swaps of its buffers swapped to SLVT"

lassign [top_east_arrival_spread $east_pins] spread mean latest_pin count
puts [format "east branch: %d registers, %d delay cells of its own; latest %s at %.1f ps after the mean of %d registers (%.1f ps), target %.1f ps" \
    [llength $east_pins] [llength $chain] $latest_pin $spread $count $mean $target]
set swapped 0
foreach cell $chain {
    if {$spread <= $target} {
        break
    }
    set master [$cell getMaster]
    if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL faster]
        || [[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
    }
    replace_cell [$cell getName] $faster
    incr swapped
    lassign [top_east_arrival_spread $east_pins] spread mean latest_pin count
    puts [format "east branch: %s to %s, latest %s at %.1f ps after the mean (%.1f ps)" \
        [$cell getName] $faster $latest_pin $spread $mean]
}
puts [format "east branch: %d delay cells swapped, latest register %.1f ps after the mean" $swapped $spread]
