# Post-route ECO on the routed top, timed on sign-off parasitics: the clock
# branches are matched again on routed wires, then slew, setup and hold are
# repaired and the changed nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_FROM) ../base/5_route.sdc
set block [ord::get_db_block]

# Worst slack and total negative slack of one scene, in ps
proc top_eco_slack {stage} {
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
# nets that the repair touched. A master's threshold voltage is left out: its
# twins keep the footprint and the pins, so a swap keeps the wires (on
# release_7's top the shift's repair swapped 175 cells, and their nets were
# routed again with the rest: 638 nets against 163).
proc top_eco_master_footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} footprint
    return $footprint
}
proc top_eco_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [top_eco_master_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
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
set spef_divider [lindex [exec grep -m1 DIVIDER $::env(TOP_ECO_SLOW_SPEF)] 1]
sta::set_path_divider $spef_divider
read_spef -corner slow $::env(TOP_ECO_SLOW_SPEF)
read_spef -corner fast $::env(TOP_ECO_FAST_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

sta::set_path_divider $spef_divider
read_spef -corner slow $::env(TOP_ECO_SLOW_SPEF)
read_spef -corner fast $::env(TOP_ECO_FAST_SPEF)
sta::set_path_divider /
top_eco_slack before

# A later round (TOP_ECO_IF_NEEDED, top.mk's top-eco-round2) that finds
# setup and hold met at both corners on its own extraction changes nothing
# and writes no database.
if {[env_var_equals TOP_ECO_IF_NEEDED 1]} {
    set misses 0
    foreach corner {slow fast} {
        foreach side {max min} {
            if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
                incr misses
            }
        }
    }
    if {!$misses} {
        set file [open $::env(RESULTS_DIR)/eco_nothing.txt w]
        puts $file "top-eco: setup and hold met at both corners on [file tail [file dirname [file dirname $::env(TOP_ECO_SLOW_SPEF)]]], nothing changed"
        close $file
        exit 0
    }
}

# Timing repair
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set pins_before [top_eco_net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The repair builds the wire trees of a routed block from the global routes,
# and on some nets these reach only part of the pins (RSZ-0074 on the
# partition). The setup repair stops there, and the changes it made up to
# then are kept.
global_route -start_incremental

set top_eco_free {}
# Cells that a step moved among routed cells: the cells within 2 um of
# each lose their routes before the route, as after a DRT-1231 stop
# (top_eco_ready_move.tcl)
set top_eco_clear {}
if {![env_var_equals TOP_ECO_CLOCK 0]} {
    source [file join [file dirname [info script]] top_eco_clock.tcl]
}

# Registers far from their clock leaf to the nearest leaf of their branch
# (top_eco_sink_move.tcl), ahead of the branch shift, which reads the
# latest register. A fault in it stops the move alone.
if {[env_var_equals TOP_ECO_SINK_MOVE 1]} {
    if {[catch {source [file join [file dirname [info script]] top_eco_sink_move.tcl]} message]} {
        puts "sink move stopped: $message"
    }
}

# The output register's branch earlier by its own delay cells' SLVT twins
# (top_eco_east_shift.tcl), ahead of the repairs. A fault in it stops the
# shift alone: it is reported and the repairs go on.
if {[env_var_equals TOP_ECO_EAST_SHIFT 1]} {
    if {[catch {source [file join [file dirname [info script]] top_eco_east_shift.tcl]} message]} {
        puts "east branch shift stopped: $message"
    }
}

# Slew first
if {[catch {repair_design_helper} message]} {
    puts "design repair stopped at $message"
}
if {[catch {repair_timing_helper -setup} message]} {
    puts "setup repair stopped at $message"
}
repair_timing_helper -hold
top_eco_slack repaired

# setup_ready's tree resized where a smaller cell is faster
# (top_eco_ready_size.tcl). A fault in it stops the step alone.
if {[env_var_equals TOP_ECO_READY_SIZE 1]} {
    if {[catch {source [file join [file dirname [info script]] top_eco_ready_size.tcl]} message]} {
        puts "ready size stopped: $message"
    }
    top_eco_slack ready_size
}

# The clock leaves of registers still missing setup a little later
# (top_eco_leaf_skew.tcl). A fault in it stops the step alone.
if {[env_var_equals TOP_ECO_LEAF_SKEW 1]} {
    if {[catch {source [file join [file dirname [info script]] top_eco_leaf_skew.tcl]} message]} {
        puts "leaf skew stopped: $message"
    }
    top_eco_slack leaf_skew
}

# setup_ready's tree buffers at the far end of a long input wire halfway
# toward their drivers (top_eco_ready_move.tcl), after the steps that time
# on the sign-off parasitics, since the moved cells' wires are not timed
# before the route. A fault in it stops the step alone.
if {[env_var_equals TOP_ECO_READY_MOVE 1]} {
    if {[catch {source [file join [file dirname [info script]] top_eco_ready_move.tcl]} message]} {
        puts "ready move stopped: $message"
    }
}

# The output register's late clock leaves (top_eco_ports.tcl)
if {![env_var_equals TOP_ECO_PORTS 0]} {
    source [file join [file dirname [info script]] top_eco_ports.tcl]
}

# Legalize only the new and resized cells: every other placed cell is locked
# for the run and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && $name ni $top_eco_free} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A cell that finds no room among them frees the locked cells within 5 um
# of it, and the legalizer runs again.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {5 * $dbu}]
set tries 0
while {[catch {tee -variable placement_log detailed_placement} message]} {
    set stuck [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log]
    if {![llength $stuck] || [incr tries] > 5} {
        error $message
    }
    foreach {match name} $stuck {
        set box [[$block findInst $name] getBBox]
        foreach inst $locked {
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
set pins_after [top_eco_net_pins $block]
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

# Cells whose pins the router found no access to in an earlier try (DRT-1231,
# top.mk) lose the routes of all their nets as well. Going on in the same
# session after the error left the stopped run's partial routes behind.
# The cells that a step moved (top_eco_clear) are treated the same way from
# the first try: on a copy of release_11's top (dev_12), after
# top_ready_64 and top_ready_65 had moved beside the output register's
# flops, the third round's first two tries stopped on the D pins of
# u_out_fifo.g_out_group[2].data[24] and data[80], one beside each.
set unroute_file $::env(RESULTS_DIR)/eco_unroute.txt
set cells $top_eco_clear
if {[file exists $unroute_file]} {
    set channel [open $unroute_file]
    set cells [concat $cells [split [string trim [read $channel]] \n]]
    close $channel
}
if {[llength $cells]} {
    set near_cells 0
    foreach cell $cells {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $cell]]
        }
        if {$inst eq "NULL"} {
            error "$cell from $unroute_file is not in the database"
        }
        # The cells within 2 um of it too: on release_7 the four tries stopped
        # in turn on four scan flops of one stack (the same x, rows 149.3 to
        # 151.5 um apart), one pin named per try; the cause is not traced.
        set box [$inst getBBox]
        set near [expr {2 * $dbu}]
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox xMax] < [$box xMin] - $near || [$obox xMin] > [$box xMax] + $near
                || [$obox yMax] < [$box yMin] - $near || [$obox yMin] > [$box yMax] + $near} {
                continue
            }
            if {[[$other getMaster] isBlock]} {
                continue
            }
            incr near_cells
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr unrouted
                }
            }
        }
    }
    puts "removed the routes of every net of [llength $cells] cells moved by a step or without pin access in an earlier try and of $near_cells cells within 2 um of them"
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
top_eco_slack routed

# The tree's names go back to their escaped form, which the flow's own
# extraction and the views read
foreach entry $renamed {
    lassign $entry kind plain name
    set object [$block find$kind $plain]
    if {$object ne "NULL"} {
        $object rename $name
    }
}
write_db $::env(RESULTS_DIR)/5_route.odb
