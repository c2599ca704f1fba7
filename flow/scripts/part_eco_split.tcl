# Long clock leaves and long signal nets, split by location on the sign-off
# parasitics. A clock leaf whose sinks lie far apart gets a copy of its
# driver, fed from the same parent net, beside each far group, so that the
# group stays at the same depth of the tree. A signal net gets a buffer
# between its driver and each far group of loads.

set part_split_clock_slew 62.0
set part_split_signal_slew 300.0
set part_split_clock_reach 20.0
set part_split_signal_reach 15.0
set part_split_count 0
set part_split_index 1
set part_split_free {}

# The fourth round (PART_ECO_SPLIT 2) also splits a leaf that feeds more of
# the tree, such as the macros' own clock buffers, which stay on its driver
# with every sink near it, and moves only a far group that holds a sink over
# the slew: part_eco_6 moved every far group of such a leaf, the link
# receiver's input registers among them, and their hold on ms_data failed.
# Its clock threshold is 60 ps at SS: a leaf whose slew is mostly its wire's
# reads nearly the same at TT, since one set of RC rules serves every corner
# (clean_7: four registers on the third round's eco_clock_copy_4 read 65.6 ps
# at SS and 62.0 ps at TT; part_eco_5's leaves, with 70 ps, read under 60).
set part_split_round4 [env_var_equals PART_ECO_SPLIT 2]
if {$part_split_round4} {
    set part_split_clock_slew 60.0
}

proc part_split_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc part_split_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Loads near the driver, and the rest in groups of a reach around the
# farthest load left
proc part_split_groups {origin loads reach} {
    set near {}
    set far {}
    foreach load $loads {
        if {[part_split_distance $origin [lindex $load 1]] <= $reach} {
            lappend near $load
        } else {
            lappend far $load
        }
    }
    set groups {}
    while {[llength $far]} {
        set far [lsort -real -decreasing -index 2 \
            [lmap load $far {list {*}$load [part_split_distance $origin [lindex $load 1]]}]]
        set seed [lindex $far 0 1]
        set group {}
        set rest {}
        foreach load $far {
            if {[part_split_distance $seed [lindex $load 1]] <= $reach} {
                lappend group [lrange $load 0 1]
            } else {
                lappend rest [lrange $load 0 1]
            }
        }
        lappend groups $group
        set far $rest
    }
    list $near $groups
}

proc part_split_middle {origin group} {
    set x 0
    set y 0
    foreach load $group {
        set x [expr {$x + [lindex $load 1 0]}]
        set y [expr {$y + [lindex $load 1 1]}]
    }
    set count [llength $group]
    list [expr {round(([lindex $origin 0] + $x / $count) / 2.0)}] \
        [expr {round(([lindex $origin 1] + $y / $count) / 2.0)}]
}

# A new cell of one input and one output between net and the group's pins
proc part_split_insert {master input_net group location kind sig_type} {
    global block part_split_count part_split_index
    incr part_split_count

    # Names go on from an earlier round's
    while {[$block findInst "eco_${kind}_$part_split_index"] ne "NULL"
           || [$block findNet "eco_${kind}_net_$part_split_index"] ne "NULL"} {
        incr part_split_index
    }
    set inst [odb::dbInst_create $block $master "eco_${kind}_$part_split_index"]
    set net [odb::dbNet_create $block "eco_${kind}_net_$part_split_index"]
    incr part_split_index
    $net setSigType $sig_type
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $net
        }
    }
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc part_split_loads {net} {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm [part_split_centre [$iterm getInst]]]
        }
    }
    list $driver $loads
}

proc part_split_single_input {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Only leaves are split: a net that feeds buffers of the tree (other than
# the tree's dummy loads) is left as built.
proc part_split_drives_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![part_split_single_input [$inst getMaster]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [llength [[$output getNet] getITerms]] > 1} {
                return 1
            }
        }
    }
    return 0
}

# A load that is a buffer of the tree: one input and one output, and the
# output feeds more than one pin
proc part_split_tree_load {iterm} {
    set inst [$iterm getInst]
    if {![part_split_single_input [$inst getMaster]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [llength [[$output getNet] getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

# Names of the pins in the list that are over the slew, without escapes
proc part_split_over {pins limit} {
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            dict set over [string map {\\ {}} [get_full_name $pin]] 1
        }
    }
    return $over
}

# Nets whose pins in the list are over the slew
proc part_split_nets {pins limit} {
    global block
    set nets {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL"} {
            dict set nets $db_net 1
        }
    }
    dict keys $nets
}

# Clock leaves
set clock_pins [get_pins -quiet -hierarchical */CLK]
set clock_nets [part_split_nets $clock_pins $part_split_clock_slew]
set part_split_clock_over [part_split_over $clock_pins $part_split_clock_slew]
# PART_ECO_CLOCK_SPLIT 0 leaves every clock leaf as built (part_eco_9): the
# fourth round's split moved the macros' and port registers' clocks
# (part_eco_7: hold -26.5 ps at FF into the macros, port skew 51.6 ps).
if {[env_var_equals PART_ECO_CLOCK_SPLIT 0]} {
    puts "clock leaves left as built: [llength $clock_nets] with a sink over $part_split_clock_slew ps"
    # Only a register whose clock pin lies far from its leaf's driver moves,
    # to the nearest other leaf of the same parent net: in dev_6,
    # clknet_leaf_29_clk_core_regs reached u_table/entry_vertex_base[6][3]
    # 35 um away across a macro's edge (103.1 ps at TT), while the parent's
    # clkbuf_leaf_23 sat 9 um from it. The leaf keeps the macros' clock
    # buffers and every sink near it.
    set dbu [$block getDbUnitsPerMicron]
    set moved_sinks 0
    set moved_drivers 0
    foreach net $clock_nets {
        lassign [part_split_loads $net] driver loads
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set origin [part_split_centre $driver_inst]
        set input_net NULL
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net eq "NULL"} {
            continue
        }
        # The parent's other leaf drivers, with a register sink of their own
        set siblings {}
        foreach iterm [$input_net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst eq $driver_inst
                || ![part_split_single_input [$inst getMaster]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set leaf 0
            foreach other [[$output getNet] getITerms] {
                if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
                    set leaf 1
                    break
                }
            }
            if {$leaf} {
                lappend siblings [list [$output getNet] [part_split_centre $inst]]
            }
        }
        foreach load $loads {
            lassign $load iterm place
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} {
                continue
            }
            set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            if {![dict exists $part_split_clock_over $name]} {
                continue
            }
            set own [part_split_distance $origin $place]
            if {$own <= $part_split_clock_reach * $dbu} {
                continue
            }
            set best {}
            foreach sibling $siblings {
                lassign $sibling other_net other_place
                set distance [part_split_distance $other_place $place]
                if {$distance < $own / 2 && (![llength $best] || $distance < [lindex $best 1])} {
                    set best [list $other_net $distance]
                }
            }
            if {![llength $best]} {
                puts "  [$net getName]: $name [expr {$own / double($dbu)}] um from its driver, no nearer leaf of the parent"
                continue
            }
            lassign $best other_net distance
            $iterm disconnect
            $iterm connect $other_net
            incr moved_sinks
            puts [format "  %s: %s moved to %s, %.1f um from its driver instead of %.1f um" \
                [$net getName] $name [$other_net getName] [expr {$distance / double($dbu)}] [expr {$own / double($dbu)}]]
        }
        # A leaf whose registers all lie in one group far from its driver,
        # and that feeds no other buffer of the tree, has its driver moved
        # to the group: the third round puts a leaf's copy halfway between
        # the leaf's driver and the far group, and on clean_7's routes
        # eco_clock_copy_4 sat 33 um from its four registers (62.0 ps at TT).
        # Only the clock pins are judged for slew, so the copy's longer
        # input wire from its parent is allowed.
        lassign [part_split_loads $net] driver loads
        if {![llength $loads] || [part_split_drives_tree $net]
            || ![part_split_single_input [$driver_inst getMaster]]} {
            continue
        }
        set registers 1
        set slow 0
        foreach load $loads {
            set inst [[lindex $load 0] getInst]
            if {![[$inst getMaster] isSequential]} {
                set registers 0
            }
            if {[dict exists $part_split_clock_over \
                    [string map {\\ {}} [$inst getName]]/[[[lindex $load 0] getMTerm] getName]]} {
                set slow 1
            }
        }
        lassign [part_split_groups $origin $loads [expr {$part_split_clock_reach * $dbu}]] near groups
        if {!$registers || !$slow || [llength $near] || [llength $groups] != 1} {
            continue
        }
        set x 0
        set y 0
        foreach load [lindex $groups 0] {
            set x [expr {$x + [lindex $load 1 0]}]
            set y [expr {$y + [lindex $load 1 1]}]
        }
        set count [llength [lindex $groups 0]]
        set location [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        $driver_inst setLocation {*}$location
        lappend part_split_free [$driver_inst getName]
        incr moved_drivers
        puts "  [$net getName]: driver [$driver_inst getName] moved to its $count registers at [lmap value $location {expr {$value / double($dbu)}}] um"
    }
    puts "clock leaves: $moved_sinks far register clock pins moved to a nearer leaf of their parent, $moved_drivers drivers moved to their registers"

    # Chain ends far from the mean of the level's clock (port skew)
    source [file join [file dirname [info script]] part_eco_chain_ends.tcl]

    set clock_nets {}
}
puts "clock nets with a sink over $part_split_clock_slew ps: [llength $clock_nets]"
set dbu [$block getDbUnitsPerMicron]
foreach net $clock_nets {
    set name [$net getName]
    lassign [part_split_loads $net] driver loads
    if {$driver eq "NULL"} {
        continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![part_split_single_input $master]} {
        puts "  $name: driven by [$master getName], left"
        continue
    }
    set tree_loads {}
    if {[part_split_drives_tree $net]} {
        if {!$part_split_round4} {
            puts "  $name: drives more of the tree, left"
            continue
        }
        set sinks {}
        foreach load $loads {
            if {[part_split_tree_load [lindex $load 0]]} {
                lappend tree_loads $load
            } else {
                lappend sinks $load
            }
        }
        set loads $sinks
        puts "  $name: [llength $tree_loads] buffers of the tree stay on the driver"
    }
    set input_net NULL
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    set origin [part_split_centre $driver_inst]
    lassign [part_split_groups $origin $loads [expr {$part_split_clock_reach * $dbu}]] near groups
    if {$part_split_round4} {
        set moved {}
        foreach group $groups {
            set slow 0
            foreach load $group {
                set iterm [lindex $load 0]
                if {[dict exists $part_split_clock_over \
                        [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
                    set slow 1
                }
            }
            if {$slow} {
                lappend moved $group
            } else {
                set near [concat $near $group]
            }
        }
        set groups $moved
        set near [concat $near $tree_loads]
    }
    if {![llength $groups]} {
        puts "  $name: [llength $loads] sinks within reach, left"
        continue
    }

    # A driver with one far group and nothing near moves halfway to it
    if {![llength $near] && [llength $groups] == 1} {
        set location [part_split_middle $origin [lindex $groups 0]]
        $driver_inst setLocation {*}$location
        lappend part_split_free [$driver_inst getName]
        puts "  $name: driver moved to [lmap value $location {expr {$value / double($dbu)}}] um"
        continue
    }
    foreach group $groups {
        set location [part_split_middle $origin $group]
        set inst [part_split_insert $master $input_net $group $location clock_copy CLOCK]
        puts "  $name: [llength $group] sinks on [$inst getName] at [lmap value $location {expr {$value / double($dbu)}}] um"
    }
}

# Signal nets
set signal_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set input_pins [get_pins -quiet -hierarchical * -filter "direction == input"]
set signal_nets {}
foreach net [part_split_nets $input_pins $part_split_signal_slew] {
    if {$net ni $clock_nets} {
        lappend signal_nets $net
    }
}
puts "signal nets with a load over $part_split_signal_slew ps: [llength $signal_nets]"
foreach net $signal_nets {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [part_split_loads $net] driver loads
    if {$driver eq "NULL"} {
        continue
    }
    set origin [part_split_centre [$driver getInst]]
    lassign [part_split_groups $origin $loads [expr {$part_split_signal_reach * $dbu}]] near groups
    if {![llength $groups]} {
        puts "  $name: [llength $loads] loads within reach, left"
        continue
    }

    # A long wire to a single load is left to the design repair. Halfway
    # buffers on such wires in the link receiver's full rows near the north
    # edge found no legal site (part_eco_4). The fourth round buffers them
    # too, since the design repair sees their wires on placement estimates
    # and found 25 of them within the limit (part_eco_7); its legalizer
    # frees more room each time a cell is stuck.
    foreach group $groups {
        if {[llength $group] < 2 && !$part_split_round4} {
            continue
        }
        set location [part_split_middle $origin $group]
        set inst [part_split_insert $signal_master $net $group $location slew_split SIGNAL]
        puts "  $name: [llength $group] loads on [$inst getName] at [lmap value $location {expr {$value / double($dbu)}}] um"
    }
}
puts "split: $part_split_count cells added, [llength $part_split_free] drivers moved"
