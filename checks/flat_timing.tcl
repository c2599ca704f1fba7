# Flat timing of mpa_top with its eight partitions, one mode and corner a session

set start [clock seconds]
sta::set_thread_count $::env(FLAT_THREADS)
suppress_msg 1212

set result [open $::env(FLAT_RESULT) w]
proc emit {args} {
    puts $::result [join $args " "]
    flush $::result
}
proc cannot {message} {
    puts "FLAT ERROR: $message"
    emit ERROR $message
    close $::result
    exit 2
}
proc step {name} {
    puts [format "step %-12s %5d s" $name [expr {[clock seconds] - $::start}]]
}
proc names {objects} {
    lmap object $objects { get_full_name $object }
}

# Libraries
foreach lib $::env(FLAT_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        cannot "Liberty $lib: $message"
    }
}

# Netlists
foreach netlist [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        cannot "netlist $netlist: $message"
    }
}
if {[catch {link_design mpa_top} message] || !$message} {
    cannot "mpa_top does not link: $message"
}
set partitions [lsort -dictionary [names [get_cells -quiet u_part*]]]
if {![llength $partitions]} {
    cannot "no u_part* instances in the top netlist"
}
foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical]} {
        cannot "$partition is a black box: the partition's netlist did not link"
    }
}

step netlists

# Parasitics. The partition's SPEF is stitched onto the top's nets at the
# partition pins only while no delay has been calculated, so every file is
# read before the first timing query.
proc spef_design {file} {
    set channel [open $file]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design]} {
        cannot "$file has no *DESIGN line"
    }
    return $design
}
foreach {file design} [list $::env(FLAT_TOP_SPEF) mpa_top $::env(FLAT_PART_SPEF) mpa_part] {
    if {[spef_design $file] ne $design} {
        cannot "$file is the SPEF of [spef_design $file], not $design"
    }
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    cannot "SPEF $::env(FLAT_TOP_SPEF): $message"
}
foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(FLAT_PART_SPEF)} message]} {
        cannot "SPEF $::env(FLAT_PART_SPEF) on $partition: $message"
    }
}

step parasitics

# Unannotated drivers that drive nothing (spare cells, dummy clock loads,
# unused macro outputs) carry no parasitics in any extraction.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated {}
foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net in {"" NULL}} {
        continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    set iterator [[lindex $net 0] connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ![get_property $other is_hierarchical]
            && [get_property $other direction] in {input inout}
            || [get_property $other is_port] && [get_property $other direction] eq "output"} {
            incr loads
        }
    }
    $iterator finish
    if {$loads} {
        lappend unannotated $name
    }
}
emit RESULT unannotated_nets [llength $unannotated]
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_MAX)} {
    cannot "[llength $unannotated] loaded nets have no parasitics (at most $::env(FLAT_UNANNOTATED_MAX)),\
        such as [join [lrange $unannotated 0 4] {, }]"
}

step annotation

# Constraints
if {[catch {source $::env(FLAT_SDC)} message]} {
    cannot "$::env(FLAT_SDC): $message"
}

step constraints

# Slack, total negative slack and failing endpoints
emit RESULT cells [sta::network_leaf_instance_count]
foreach {check side} {setup max hold min} {
    if {![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
        cannot "no $check paths at all"
    }
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        cannot "$check slack is $slack: nothing is constrained"
    }
    emit RESULT ${check}_slack_ps [format %.1f $slack]
    emit RESULT ${check}_tns_ps [format %.1f [total_negative_slack -$side]]
    emit RESULT ${check}_failing [sta::endpoint_violation_count $side]
}

step slack

# Worst endpoints of every path group, and the registers that the port
# budgets count from
foreach {check side} {setup max hold min} {
    set ranked {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        lappend ranked [list [get_property $end slack] $end]
    }
    set rank 0
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 9] {
        lassign $pair slack end
        emit WORST $check [incr rank] [format %.1f $slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
}
foreach clock {clk_core clk_ring} {
    if {![info exists ::mpa_budget_reference($clock)]} {
        cannot "the constraints chose no reference register for the $clock port budgets"
    }
    lassign $::mpa_budget_reference($clock) label mean count
    emit REFERENCE $clock $label $mean $count
}

# Shift mode times scan_en as data: a timed path to every SE pin of both
# levels, for setup and for hold
if {$::env(FLAT_MODE) eq "shift"} {
    source [file join [file dirname [info script]] scan_enable_paths.tcl]
    if {[catch {scan_enable_paths} coverage]} {
        cannot "scan_en paths: $coverage"
    }
    emit RESULT scan_en_pins [dict get $coverage pins]
    foreach check {setup hold} {
        set missing [dict get $coverage $check missing]
        emit RESULT scan_en_${check}_unreached [llength $missing]
        foreach name [lrange $missing 0 4] {
            puts "scan_en: no timed $check path to $name"
        }
    }
    step scan_en
}

# Worst paths through the partition pins
set boundary [get_pins u_part*/*]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 1 0 0
set report $::env(FLAT_PATHS)
file delete $report
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack]
    if {![llength $ends]} {
        cannot "no $check paths cross a partition boundary"
    }
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    set worst {}
    set rank 0
    foreach pair [lrange $ranked 0 9] {
        lassign $pair slack end
        lappend worst $end
        emit PATH $check [incr rank] [format %.1f $slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    sta::redirect_file_append_begin $report
    puts "\n==== $check, $::env(FLAT_MODE) $::env(FLAT_CORNER): worst paths through u_part*/ pins"
    sta::report_path_ends $worst
    sta::redirect_file_end
}

step paths

# Clock arrival, midway between early and late, at the partition pins and
# at the registers of each partition and of the top
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        return ""
    }
    expr {($late + $early) / 2.0}
}
foreach clock {clk_core clk_ring} {
    foreach partition $partitions {
        set times {}
        set iterator [[sta::find_net [get_full_name [get_nets -of_objects [get_pins $partition/$clock]]]] connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[string match $partition/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
                set time [arrival $pin]
                if {$time ne ""} {
                    lappend times $time
                }
            }
        }
        $iterator finish
        if {[llength $times]} {
            emit CLOCK $clock pin $partition [format %.1f [tcl::mathfunc::max {*}$times]]
        }
    }
    set sums {}
    set counts {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set time [arrival $pin]
        if {$time eq ""} {
            continue
        }
        set owner top
        regexp {^(u_part\d+)/} [get_full_name $pin] -> owner
        dict set sums $owner [expr {[expr {[dict exists $sums $owner] ? [dict get $sums $owner] : 0.0}] + $time}]
        dict incr counts $owner
    }
    dict for {owner count} $counts {
        emit CLOCK $clock mean $owner [format %.1f [expr {[dict get $sums $owner] / $count}]] $count
    }
}

step clocks
emit DONE
close $result
exit 0
