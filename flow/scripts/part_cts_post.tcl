# After the tree: hang each macro's clock pin on the leaf net of the nearest
# register that the pin's own clock reaches, so the macros are clocked with
# their address registers. A pin that was on a clock gate's output stays
# behind that gate: its leaves are searched from the gate's net through the
# tree's buffers only, never through another gate. Then time with the
# propagated tree against the SDC read again, and repair setup and hold at
# both corners.
set block [ord::get_db_block]

proc part_clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || [string match fakeregfile_* $master]} {
                continue
            }
            if {[[$inst getMaster] isSequential]} {
                lappend leaves [list $inst $net]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $leaves
}

# Every net of the ungated tree below a net, through the tree's buffers
proc part_clock_tree_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

set macro_buffers 0
foreach entry $::part_macro_clock_pins {
    lassign $entry macro pin original
    set source [$block findNet $original]
    if {$source eq "NULL"} {
        utl::error FLW 811 "[$macro getName]/$pin: its clock net $original is gone"
    }
    set box [$macro getBBox]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $source
    set best_distance -1
    foreach leaf [part_clock_leaves $source] {
        lassign $leaf register net
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # A buffer of its own beside the macro keeps the pin's load off the
    # register leaf, whose clock slew it would otherwise spoil.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
        "macro_clock_buffer_$macro_buffers"]
    incr macro_buffers
    set buffered [odb::dbNet_create $block "macro_clock_net_$macro_buffers"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffered
    [$macro findITerm $pin] connect $buffered
    set pin_box [[$macro findITerm $pin] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
puts "hung [llength $::part_macro_clock_pins] macro clock pins on register leaves"

# Timing with the tree built
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The send flag and its copies launch pair_data, whose budget counts from
# the mean clock arrival and leaves the partition 151 ps. The tree put them
# 60 to 80 ps after the mean. Those on the ungated tree move to the nearest
# net of that tree that arrives 10 to 40 ps before the mean, inside the port
# skew limit, at most twelve to a net.
set mean [mean_clock_arrival clk_core slow]
set early_low [expr {$mean - 40.0}]
set early_high [expr {$mean - 10.0}]
set leaf_nets {}
foreach net [part_clock_tree_nets [$block findNet clk_core]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    dict set leaf_nets [$net getName] [list $net $arrival $x $y 0]
}
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set launch 0
    foreach pattern $::env(PART_EARLY_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
            set launch 1
        }
    }
    if {!$launch} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $leaf_nets [[$clock_pin getNet] getName]]} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival <= $early_high} {
        continue
    }
    lassign [$inst getLocation] rx ry
    set best ""
    set best_distance -1
    dict for {name leaf} $leaf_nets {
        lassign $leaf net leaf_arrival x y count
        if {$leaf_arrival < $early_low || $leaf_arrival > $early_high || $count >= 12} {
            continue
        }
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        continue
    }
    lassign [dict get $leaf_nets $best] net leaf_arrival x y count
    $clock_pin disconnect
    $clock_pin connect $net
    dict set leaf_nets $best [list $net $leaf_arrival $x $y [expr {$count + 1}]]
    incr moved
}
puts [format "moved %d pair_data launch registers to leaves %.1f to %.1f ps (mean %.1f ps)" \
    $moved $early_low $early_high $mean]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
