# The flat run's worst boundary paths, timed again on the top with the partition's view

sta::set_thread_count $::env(VIEWS_THREADS)
suppress_msg 1212 1010

set result [open $::env(VIEWS_RESULT) w]
proc emit {args} {
    puts $::result [join $args " "]
    flush $::result
}
proc cannot {message} {
    puts "VIEWS ERROR: $message"
    emit ERROR $message
    close $::result
    exit 2
}

# Paths of the flat run: every report with its check, ends, slack, the
# partition pins its data crosses, and the budget reference of a port
proc lines_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    split $text \n
}

# Delay and time of a report line, and its description
proc columns {line} {
    if {![regexp {^\s*((?:-?[0-9.]+\s+)+)(?:[v^]\s+)?(.*)$} $line -> numbers description]} {
        return {}
    }
    list [lindex $numbers end-1] [lindex $numbers end] [string trim $description]
}

# The reference pin's clock arrival under a port's external delay, which
# differs between the flat session and the view's, since each budget counts
# from the registers nearest its own mean
proc reference {lines} {
    set edge ""
    set previous ""
    foreach line $lines {
        lassign [columns $line] delay time description
        if {$description eq ""} {
            continue
        }
        if {$edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
            set edge $time
        } elseif {$description in {"input external delay" "clock uncertainty"} && $previous ne ""} {
            return [expr {$previous - $edge}]
        }
        set previous $time
    }
    return 0.0
}

proc parse_report {lines} {
    set start ""
    set end ""
    set slack ""
    foreach line $lines {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack
    }
    set arrival [lsearch -regexp $lines {data arrival time}]
    set required [lsearch -start [expr {$arrival + 1}] -regexp $lines {data required time}]
    if {$start eq "" || $end eq "" || $slack eq "" || $arrival < 0 || $required < 0} {
        return {}
    }
    set launch [lrange $lines 0 $arrival]
    set capture [lrange $lines $arrival+1 $required]
    # Taking the reference out of the arrival raises a setup slack and
    # lowers a hold slack by as much, and the other way round for the
    # required time.
    set type ""
    foreach line $lines {
        regexp {^Path Type: (min|max)} $line -> type
    }
    if {$type eq ""} {
        return {}
    }
    set sign [expr {$type eq "max" ? 1.0 : -1.0}]
    set offset 0.0
    if {[lsearch -regexp $launch {input external delay}] >= 0} {
        set offset [expr {$offset + $sign * [reference $launch]}]
    }
    if {[lsearch -regexp $capture {output external delay}] >= 0} {
        set offset [expr {$offset - $sign * [reference $capture]}]
    }

    # The data begins after the start register's clock pin, or at the
    # input's external delay.
    set crossings {}
    set data 0
    foreach line $launch {
        set description [lindex [columns $line] 2]
        if {$description eq ""} {
            set description [string trim $line]
        }
        if {!$data} {
            set data [expr {[string first "$start/" $description] == 0 || $description eq "input external delay"}]
            continue
        }
        if {[regexp {^(u_part\d+/[^/\s]+) \(mpa_part\)$} $description -> pin]} {
            lappend crossings $pin
        }
    }
    dict create start $start end $end slack $slack offset $offset crossings $crossings
}

set flat {}
set check ""
set report {}
foreach line [concat [lines_of $::env(VIEWS_FLAT_PATHS)] [list "==== end"]] {
    if {[regexp {^==== (setup|hold)} $line -> next] || [string match "==== end" $line]
        || [regexp {^Startpoint:} $line]} {
        if {[llength $report] && $check ne ""} {
            set path [parse_report $report]
            if {![dict size $path]} {
                cannot "a report in $::env(VIEWS_FLAT_PATHS) could not be read: [lindex $report 0]"
            }
            lappend flat [dict set path check $check]
        }
        set report {}
        if {[regexp {^==== (setup|hold)} $line -> check]} {
            continue
        }
    }
    lappend report $line
}
foreach check {setup hold} {
    if {![llength [lmap path $flat { if {[dict get $path check] ne $check} continue; set path }]]} {
        cannot "no $check paths in $::env(VIEWS_FLAT_PATHS)"
    }
}

# Libraries, netlist and parasitics of the top
foreach lib $::env(VIEWS_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        cannot "Liberty $lib: $message"
    }
}
if {![llength [get_lib_cells -quiet */mpa_part]]} {
    cannot "no mpa_part cell among the libraries"
}
if {[catch {read_verilog $::env(VIEWS_TOP_NETLIST)} message]} {
    cannot "netlist $::env(VIEWS_TOP_NETLIST): $message"
}
if {[catch {link_design mpa_top} message] || !$message} {
    cannot "mpa_top does not link: $message"
}
foreach partition [get_cells -quiet u_part*] {
    if {[get_property $partition ref_name] ne "mpa_part" || [get_property $partition is_hierarchical]} {
        cannot "[get_full_name $partition] is not the mpa_part view"
    }
}
if {[catch {read_spef $::env(VIEWS_TOP_SPEF)} message]} {
    cannot "SPEF $::env(VIEWS_TOP_SPEF): $message"
}

# Constraints, as the top's sign-off reads them: its port budgets count
# from the top's own registers, not the partitions' clock pins
set ::clock_tree_built 1
set ::mpa_top_own_registers 1
if {[catch {source $::env(VIEWS_SDC)} message]} {
    cannot "$::env(VIEWS_SDC): $message"
}

# Each flat path becomes the view's: a start inside a partition is its
# output pin, an end inside one is its input pin.
proc object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    set instance [sta::find_instance $name]
    if {$instance ne "NULL"} {
        return $instance
    }
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $port]} {
        return $port
    }
    cannot "no $name in the top"
}

set queries {}
foreach path $flat {
    dict with path {}
    set inside_start [regexp {^u_part\d+/} $start]
    set inside_end [regexp {^u_part\d+/} $end]
    if {$inside_start + $inside_end > [llength $crossings]} {
        cannot "$check path $start to $end crosses no partition pin"
    }
    set query [list $check]
    set throughs $crossings
    if {$inside_start} {
        lappend query -through [lindex $throughs 0]
        set throughs [lrange $throughs 1 end]
    } else {
        lappend query -from $start
    }
    if {$inside_end} {
        set to [lindex $throughs end]
        set throughs [lrange $throughs 0 end-1]
    } else {
        set to $end
    }
    foreach pin $throughs {
        lappend query -through $pin
    }
    lappend query -to $to
    set value [expr {$slack + $offset}]
    if {![dict exists $queries $query] || $value < [lindex [dict get $queries $query] 0]} {
        dict set queries $query [list $value $start $end]
    }
}

# Slack on the view, with the same budget reference taken out
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 1 0 0
set reports $::env(VIEWS_PATHS)
file delete $reports
dict for {query flat_value} $queries {
    set check [lindex $query 0]
    set arguments {}
    foreach {option name} [lrange $query 1 end] {
        lappend arguments $option [object $name]
    }
    set ends [find_timing_paths -path_delay [dict get {setup max hold min} $check] {*}$arguments \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        cannot "no $check path on the view for [lrange $query 1 end]"
    }
    set end [lindex $ends 0]
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set view [parse_report [split $text \n]]
    if {![dict size $view]} {
        cannot "the view's report for [lrange $query 1 end] could not be read"
    }
    lassign $flat_value flat_slack start end_name
    set view_slack [expr {[dict get $view slack] + [dict get $view offset]}]
    emit COMPARE $check [format %.1f $flat_slack] [format %.1f $view_slack] \
        [format %.1f [expr {$view_slack - $flat_slack}]] $start $end_name [join [lrange $query 1 end] " "]
    sta::redirect_file_append_begin $reports
    puts "\n==== $check, $::env(VIEWS_MODE) $::env(VIEWS_CORNER): $start to $end_name on the view"
    sta::report_path_end $end
    sta::redirect_file_end
}
emit DONE
close $result
exit 0
