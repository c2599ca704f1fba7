# Post-route timing ECO on the routed partition, timed on sign-off parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PART_ECO_FROM) ../base/5_route.sdc
set block [ord::get_db_block]

# Worst slack and total negative slack of one scene, in ps
proc part_eco_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            puts [format "%s %s %s: worst %s ps, tns %s ps" $stage $corner $side \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# Every pin of each signal net with its cell, master and place, to find the
# nets that the repair touched
proc part_eco_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers

# The tree builder escaped the slashes in the names it made under kept
# modules, and the sign-off parasitics carry them plain. They are renamed to
# the plain form, as sign-off does, so that the clock nets are annotated.
set renamed {}
foreach kind {Inst Net} {
    foreach object [$block get${kind}s] {
        set name [$object getName]
        if {[regsub -all {\\/} $name / plain]} {
            $object rename $plain
            lappend renamed [list $kind $plain $name]
        }
    }
}
puts "renamed [llength $renamed] cells and nets"

# Sign-off parasitics per corner. Their flat names hold the hierarchy's
# slashes, so they are read with the file's own divider, as sign-off does.
# They are read again after the SDC, whose port loads would not reach the
# nets' reduced models otherwise.
set spef_divider [lindex [exec grep -m1 DIVIDER $::env(PART_ECO_SLOW_SPEF)] 1]
sta::set_path_divider $spef_divider
read_spef -corner slow $::env(PART_ECO_SLOW_SPEF)
read_spef -corner fast $::env(PART_ECO_FAST_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]

sta::set_path_divider $spef_divider
read_spef -corner slow $::env(PART_ECO_SLOW_SPEF)
read_spef -corner fast $::env(PART_ECO_FAST_SPEF)
sta::set_path_divider /
part_eco_slack before

# A last round (PART_ECO_IF_NEEDED, part.mk's part-eco-round5) that finds
# setup and hold met at both corners on its own extraction changes nothing
# and writes no database.
if {[env_var_equals PART_ECO_IF_NEEDED 1]} {
    set misses 0
    foreach corner {slow fast} {
        foreach side {max min} {
            if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
                incr misses
            }
        }
    }
    # A register clock pin over the clock slew threshold counts as a miss
    # too (part_eco_clock_slew.tcl)
    if {[env_var_exists_and_non_empty PART_ECO_CLOCK_SLEW]} {
        set slow_clocks 0
        foreach pin [get_pins -quiet -hierarchical */CLK] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
                || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $::env(PART_ECO_CLOCK_SLEW)} {
                incr slow_clocks
            }
        }
        puts "part-eco: $slow_clocks register clock pins over $::env(PART_ECO_CLOCK_SLEW) ps"
        incr misses $slow_clocks
    }
    if {!$misses} {
        set file [open $::env(RESULTS_DIR)/eco_nothing.txt w]
        puts $file "part-eco: setup, hold and clock slew met at both corners on [file tail [file dirname [file dirname $::env(PART_ECO_SLOW_SPEF)]]], nothing changed"
        close $file
        exit 0
    }
}

# Timing repair
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
set pins_before [part_eco_net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The repair builds the wire trees of a routed block from the global routes,
# and on some register outputs these reach only part of the pins (RSZ-0074
# on u_link_rx/fifo_read_pointer[0] and u_pair_out/sending). The setup repair
# stops there, and the changes it made up to then are kept.
global_route -start_incremental

# The last round's register clock pins over the clock slew threshold
# (part_eco_clock_slew.tcl)
if {[env_var_equals PART_ECO_IF_NEEDED 1] && [env_var_exists_and_non_empty PART_ECO_CLOCK_SLEW]} {
    source [file join [file dirname [info script]] part_eco_clock_slew.tcl]
}

set part_split_free {}
if {[env_var_equals PART_ECO_SPLIT 1] || [env_var_equals PART_ECO_SPLIT 2]} {
    if {[catch {source [file join [file dirname [info script]] part_eco_split.tcl]} message]} {
        puts $::errorInfo
        error $message
    }
}

# Keeps the D_NET sections of a SPEF file whose nets are (keep 1) or are not
# (keep 0) named in the list, and everything ahead of the first one
proc part_eco_spef_subset {spef list keep output} {
    exec awk -v list=$list -v keep=$keep {
        BEGIN { while ((getline name < list) > 0) listed[name] = 1 }
        /^\*NAME_MAP/ { mapping = 1 }
        /^\*(PORTS|D_NET)/ { mapping = 0 }
        mapping && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in listed) indexed[$1] = 1 }
        /^\*D_NET/ { name = $2; gsub(/\\/, "", name); leave = (($2 in indexed) || (name in listed)) != keep }
        !leave { print }
        /^\*END/ { leave = 0 }
    } $spef > $output
}

# The fourth round times the nets that the split changed or made, the clock
# leaves among them, on placement estimates, and every other net on the
# sign-off parasitics; the repair below estimates the nets it makes. The
# earlier rounds timed a changed net without any wire (part_eco_5: hold
# +10.1 ps at FF in the ECO, -37.7 ps in sign-off), and their design repair
# had no estimate to buffer a long wire with (EST-0027).
if {[env_var_equals PART_ECO_SPLIT 2]} {
    set pins_split [part_eco_net_pins $block]
    set list $::env(RESULTS_DIR)/eco_split_nets.txt
    set file [open $list w]
    set changed 0
    dict for {name pins} $pins_split {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            puts $file [string map {\\ {}} $name]
            incr changed
        }
    }
    close $file
    puts "split: $changed nets changed or new, timed on placement estimates"
    set estimate $::env(RESULTS_DIR)/eco_estimate.spef
    estimate_parasitics -placement -spef_file $estimate
    sta::set_path_divider $spef_divider
    foreach {corner spef} [list slow $::env(PART_ECO_SLOW_SPEF) fast $::env(PART_ECO_FAST_SPEF)] {
        set kept $::env(RESULTS_DIR)/eco_kept_$corner.spef
        part_eco_spef_subset $spef $list 0 $kept
        read_spef -corner $corner $kept
    }
    sta::set_path_divider /
    foreach corner {slow fast} {
        set all [file rootname $estimate]_$corner.spef
        set changed_only [file rootname $estimate]_changed_$corner.spef
        part_eco_spef_subset $all $list 1 $changed_only
        read_spef -name $corner -corner $corner $changed_only
    }
    report_parasitic_annotation
    part_eco_slack split
}

# Slew first: the routed partition had 24 pins over the 320 ps limit at SS,
# mostly placement buffers with long wires in the vertex store
if {[catch {repair_design_helper} message]} {
    puts "design repair stopped at $message"
}
if {[catch {repair_timing_helper -setup} message]} {
    puts "setup repair stopped at $message"
}
repair_timing_helper -hold
part_eco_slack repaired

# Legalize only the new and resized cells: every other placed cell is locked
# for the run and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && $name ni $part_split_free} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A cell that finds no room among them frees the locked cells within 5 um
# of it, and the legalizer runs again. Cells on a port's net stay locked, so
# that no port buffer moves away from its pin.
set port_cells {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set port_cells [[$iterm getInst] getName] 1
    }
}
# A cell stuck again frees 5 um more each time: on this machine's second
# round, hold10210 by the north edge's port buffers found no room three
# times within 5 um (DPL-0036). Each try after the first also lets cells
# move 20 um further than the legalizer's default 500 sites and 100 rows
# (27 um): in release_6's fourth round the cells freed around one stuck
# cell found no room in turn, a different one each try, by the full rows
# of the north edge, until the eighth try stopped the run.
set dbu [$block getDbUnitsPerMicron]
set tries 0
set stuck_count {}
set displacement {}
while {[catch {tee -variable placement_log [list detailed_placement {*}$displacement]} message]} {
    set stuck [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log]
    if {![llength $stuck] || [incr tries] > 8} {
        error $message
    }
    set reach_um [expr {27 + 20 * $tries}]
    set displacement [list -max_displacement [list $reach_um $reach_um]]
    puts "legalizer try [expr {$tries + 1}]: cells may move up to $reach_um um"
    foreach {match name} $stuck {
        dict incr stuck_count $name
        set reach [expr {5 * [dict get $stuck_count $name] * $dbu}]
        set box [[$block findInst $name] getBBox]
        foreach inst $locked {
            if {[dict exists $port_cells [$inst getName]]} {
                continue
            }
            set other [$inst getBBox]
            if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach
                && [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the routes of every net whose pins changed or moved
set pins_after [part_eco_net_pins $block]
set unrouted 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "removed the routes of $unrouted changed nets, [expr {[dict size $pins_after] - [dict size $pins_before]}] nets added"

# Cells whose pins the router found no access to in an earlier try of this
# round (DRT-1231, part.mk) lose the routes of all their nets as well. Going
# on in the same session after the error left the partial routes of the
# stopped run behind, and the router stalled at 676 violations.
set unroute_file $::env(RESULTS_DIR)/eco_unroute.txt
if {[file exists $unroute_file]} {
    set channel [open $unroute_file]
    set cells [split [string trim [read $channel]] \n]
    close $channel
    foreach cell $cells {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $cell]]
        }
        if {$inst eq "NULL"} {
            error "$cell from $unroute_file is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
        }
    }
    puts "removed the routes of every net of [llength $cells] cells without pin access in an earlier try"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route of the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}

# Fill and power connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
part_eco_slack routed

# The tree's names go back to their escaped form, which the flow's own
# extraction and the views read
foreach entry $renamed {
    lassign $entry kind plain name
    set object [$block find$kind $plain]
    if {$object ne "NULL"} {
        $object rename $name
    }
}

# The last round (PART_PDN_PIECES, part.mk's part-eco-round4) cuts the M6
# straps and power pins in five pieces (part_pdn_pieces.tcl) on the routed
# database, so that the partition is placed and routed on the whole straps.
if {[env_var_equals PART_PDN_PIECES 1]} {
    source [file join [file dirname [info script]] part_pdn_pieces.tcl]
}
write_db $::env(RESULTS_DIR)/5_route.odb
