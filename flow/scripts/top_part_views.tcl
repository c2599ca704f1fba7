# Partition timing views for the top, one mode and one corner a session

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set view_dir $::env(VIEW_DIR)
set name [expr {$mode eq "both" ? "mpa_part_$suffix" : "mpa_part_${mode}_$suffix"}]
file mkdir $view_dir/liberty $view_dir/sdc

proc lines {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    split $text \n
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

suppress_message STA 1212
suppress_message STA 1010

# Libraries
# The kit's clock gates lose their falling CLK to GCLK arc wherever scan_en
# holds them open, which would stop every gated clock behind them. Sign-off
# and the flat timing read the SEQ files without that condition, and so do
# the views.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set mended {}
        set fall 0
        foreach line [lines $lib] {
            if {$fall && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
                set fall 0
                continue
            }
            set fall [regexp {timing_type : combinational_fall;} $line]
            lappend mended $line
        }
        set lib $view_dir/liberty/[file tail $lib]
        write_lines $lib $mended
    }
    read_liberty $lib
}

read_db $::env(VIEW_DB)

# Constraints
# Every partition SDC is copied without set_driving_cell and without port
# delays. write_timing_model counts the clock port's driving cell into every
# arc (25 ps), and it sets its own port delays anyway. The port delays are
# kept out because an input delay with a reference pin can't be replaced,
# and the check margins below need their own.
foreach file [glob [file dirname $::env(VIEW_SDC)]/mpa_part*.sdc] {
    set kept {}
    set command ""
    foreach line [lines $file] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {![regexp {^\s*set_(driving_cell|input_delay|output_delay)\M} $command]} {
            lappend kept [string range $command 0 end-1]
        }
        set command ""
    }
    # The corners' sessions run side by side and write the same files:
    # each is written under a name of its own and renamed, so that a session
    # never reads a file that another is writing.
    set target $view_dir/sdc/[file tail $file]
    write_lines $target.[pid] $kept
    file rename -force $target.[pid] $target
}
set ::clock_tree_built [expr {$::env(VIEW_SPEF) ne "" || [string index [file tail $::env(VIEW_DB)] 0] >= 4}]
read_sdc $view_dir/sdc/[file tail $::env(VIEW_SDC)]

# Parasitics
# A placed database, before the partition is routed, gets estimated wires
# and ideal clocks, which serves the top's synthesis and placement only. One
# with its tree but not yet routed gets estimated wires and its propagated
# clock, for a trial of the top's tree.
set stage [string index [file tail $::env(VIEW_DB)] 0]
set routed [expr {$::env(VIEW_SPEF) ne "" || $stage >= 4}]
if {$::env(VIEW_SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    if {$routed} {
        set_propagated_clock [all_clocks]
    }
} else {
    set spef $::env(VIEW_SPEF)
    set channel [open $spef]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
        error "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set_propagated_clock [all_clocks]

    # Every net with a load must have parasitics. Unused inputs, tie cells and
    # unused macro outputs drive nothing and are left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $listing \n] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} {
            continue
        }
        if {[llength [get_ports -quiet $driver]]} {
            set net [get_nets -quiet $driver]
        } elseif {[llength [get_pins -quiet $driver]]} {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        } else {
            continue
        }
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend unannotated $driver
        }
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded nets of $spef have no parasitics, such as [lrange $unannotated 0 4]"
    }
}

# Mean late clock arrival at the partition's flops, which the top's tree
# balances against, read as top_cts_post.tcl reads the top's own registers
proc part_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "no flops on $clock"
    }
    return [expr {$sum / $count}]
}

if {$mode eq "both" && $routed} {
    set latency [open $view_dir/mpa_part_latency_$suffix.txt w]
    foreach clock {clk_core clk_ring} {
        puts $latency [format "%s %.1f" $clock [part_register_arrival $clock]]
    }
    close $latency
}

write_timing_model -library_name $name -cell_name mpa_part $view_dir/$name.lib

# The placed partition's model serves the top's synthesis and placement as
# written, so the corrections below wait for the routed partition.
if {!$routed} {
    if {$mode eq "both" && $corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/mpa_part.lef
    }
    puts "views of [file tail $::env(VIEW_DB)] in $mode mode at the $corner corner in $view_dir, as written"
    exit
}

# write_timing_model times the inputs' checks without the SDC's derates and
# from an ideal edge at the port, and the top's -cell_delay derates never
# reach a check arc. Each check margin is timed again here, derated, from an
# unclocked input at 0 with the same terms (data arrival less the capture
# clock's latency plus the library's check), at a range of input slews. In
# top_route_3 a long top wire reached u_part7/scan_in[0] with a 2.5 ns slew,
# which makes the partition's first buffer there 270 ps slower than after an
# ideal edge.
#
# write_timing_model also times every arc from an ideal clock edge at the
# clock port, while the top's tree reaches the partition's clock pins with a
# slew of tens of ps (56 ps at u_part1 in top_cts_13 at SS), which makes the
# partition's clock root slower. With the clock port ideal, the model's
# clock is early: hold into the partition reads better on the view than
# flat, and setup worse. So every check and every clocked output arc is
# tabled by the clock pin's slew as well (related_pin_transition,
# input_net_transition), and the top's timer reads it at the slew that its
# own tree gives each partition. The clock slew moves the capture latency
# alone, the same for every input slew (within 0.1 ps on four ms_data
# inputs at FF), so the margins at the other clock slews are timed at one
# input slew, 30 ps, and added as a shift. In views_1 (runs/README.rst) the
# worst hold gap on the boundary paths went from 10.5 ps to 2.0 ps and the
# worst setup gap from 6.8 ps to 5.4 ps.
set slews {0 30 100 300 1000 3000}
set clock_slews {0 30 60 100 200}
set shift_slew 30
sta::set_use_default_arrival_clock 1
set inputs {}
set clock_ports {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    } else {
        lappend clock_ports $port
    }
}
if {![llength $clock_ports]} {
    error "no clock ports"
}
set_input_delay 0 $inputs

# Check margins of every input, keyed by port, clock, clock edge, side and
# the input's edge, at each input slew in the list
proc time_margins {inputs slews} {
    set margins {}
    foreach slew $slews {
        set_input_transition $slew $inputs
        foreach port $inputs {
            foreach rf {rise fall} {
                foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
                    if {![$end is_check]} {
                        continue
                    }
                    set side [$end min_max]
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [expr {($side eq "max" ? $data - $latency : $latency - $data) + [$end margin]}]
                    set edge [$end target_clk_edge]
                    set key [list [get_full_name $port] [get_full_name [$edge clock]] \
                                 [string map {^ rise v fall} [$edge transition]] $side $rf]
                    if {![dict exists $margins $key $slew] || [dict get $margins $key $slew] < $margin} {
                        dict set margins $key $slew $margin
                    }
                }
            }
        }
    }
    return $margins
}

set_input_transition 0 $clock_ports
set margins [time_margins $inputs $slews]
set clock_margins {}
foreach clock_slew [lrange $clock_slews 1 end] {
    set_input_transition $clock_slew $clock_ports
    dict set clock_margins $clock_slew [time_margins $inputs $shift_slew]
}
set_input_transition 0 $clock_ports

# A check's margin at an input slew and a clock slew
proc check_margin {key slew clock_slew} {
    set margin [dict get $::margins $key $slew]
    if {$clock_slew == 0} {
        return $margin
    }
    expr {$margin + [dict get $::clock_margins $clock_slew $key $::shift_slew] - [dict get $::margins $key $::shift_slew]}
}

# A check is tabled when it was timed at every input slew and clock slew
proc check_complete {key} {
    if {![dict exists $::margins $key] || [dict size [dict get $::margins $key]] != [llength $::slews]} {
        return 0
    }
    foreach clock_slew [lrange $::clock_slews 1 end] {
        if {![dict exists $::clock_margins $clock_slew $key $::shift_slew]} {
            return 0
        }
    }
    return 1
}

# write_timing_model gives each output a single clocked arc, from the latest
# arrival at the port, which the top then uses for hold as well. The early
# launch registers of the pair bus sit more than 150 ps ahead of the latest
# at SS. Each clocked arc gets a twin shifted to the earliest arrival, so
# that setup takes the original and hold the twin. The twin carries a when
# condition on its own clock (high just after a rising edge), only because
# the timer keeps one of two arcs that are alike in everything else. The
# arrivals are read underated, as write_timing_model reads them, since the
# top derates the partition's arcs like any cell's.
# The arrivals are read at each clock slew of the list, as the checks are,
# for the clocked arcs' second axis.
unset_timing_derate
proc time_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach port [all_outputs] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]
                        || ![llength [get_clocks -quiet $clock]]} {
                        continue
                    }
                    set key [list [get_full_name $port] $clock [expr {$edge eq "^" ? "rise" : "fall"}] $rf $side]
                    set time [$path arrival]
                    if {![dict exists $arrivals $key]
                        || ($side eq "min" ? $time < [dict get $arrivals $key] : $time > [dict get $arrivals $key])} {
                        dict set arrivals $key $time
                    }
                }
                $paths finish
            }
        }
    }
    return $arrivals
}
set shifts {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    dict set shifts $clock_slew [time_arrivals]
}
set_input_transition 0 $clock_ports

# Liberty arcs, in the model's own time unit. In func mode no flop takes its
# scan input, but the kit's scan flops keep their SI checks whatever SE is,
# and the chains' last flops drive scan_out, so write_timing_model leaves
# every scan arc in. They are taken out here, as the top's func SDC takes
# out its scan ports.
set lines [lines $view_dir/$name.lib]
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]} {
    error "$name.lib is not in ps"
}
set scale 1e12
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_full_name $clock]
    }
}

proc value_list {line} {
    regexp {values\("([^"]*)"\)} $line -> numbers
    split [string map {" " ""} $numbers] ,
}

proc replace_values {line numbers} {
    regsub {values\("[^"]*"\)} $line "values(\"[join $numbers {,}]\")"
}

proc format_rows {rows} {
    join [lmap row $rows { format {"%s"} [join $row {,}] }] {, }
}

# Two templates of two axes: the checks by the input's and the clock pin's
# slews, and the clocked output arcs by their load and the clock pin's slew.
# Each table gives its own first axis; the second is the clock slews.
set template "check_slew"
set clocked_template "load_clock_slew"
set axis [join [lmap slew $slews { format %.5f $slew }] ", "]
set clock_axis [join [lmap slew $clock_slews { format %.5f $slew }] ", "]
set at [lsearch -regexp $lines {^\s*cell\s*\(}]
set lines [linsert $lines $at "  lu_table_template($template) \{" \
               "    variable_1 : constrained_pin_transition;" "    variable_2 : related_pin_transition;" \
               "    index_1(\"$axis\");" "    index_2(\"$clock_axis\");" "  \}" \
               "  lu_table_template($clocked_template) \{" \
               "    variable_1 : total_output_net_capacitance;" "    variable_2 : input_net_transition;" \
               "    index_1(\"1.00000, 10.00000\");" "    index_2(\"$clock_axis\");" "  \}"]

# A clocked output arc with its delay tables shifted to the side's arrival
# (max: the latest, as written; min: the earliest, for the early twin) at
# each clock slew, against the latest arrival from an ideal clock edge that
# write_timing_model timed the arc from.
proc clocked_arc {group pin clock edge side} {
    set arc {}
    set table ""
    foreach member $group {
        if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $member -> indent table]} {
            if {$table in {cell_rise cell_fall}} {
                set member [regsub {\(\w+\)} $member "($::clocked_template)"]
            }
        } elseif {$table in {cell_rise cell_fall} && [string match *index_1(* $member]} {
            regexp {^(\s*)} $member -> indent
            lappend arc $member "${indent}index_2(\"$::clock_axis\");"
            continue
        } elseif {$table in {cell_rise cell_fall} && [string match *values(* $member]} {
            set rf [dict get {cell_rise rise cell_fall fall} $table]
            set late [list $pin $clock $edge $rf max]
            set key [list $pin $clock $edge $rf $side]
            set shifts {}
            foreach clock_slew $::clock_slews {
                if {![dict exists $::shifts 0 $late] || ![dict exists $::shifts $clock_slew $key]} {
                    error "no arrival at $pin from $clock for its arc at a clock slew of $clock_slew ps"
                }
                lappend shifts [expr {([dict get $::shifts $clock_slew $key] - [dict get $::shifts 0 $late]) * $::scale}]
            }
            set rows [lmap value [value_list $member] {
                lmap shift $shifts { format %.5f [expr {$value + $shift}] }
            }]
            set member [regsub {values\("[^"]*"\)} $member "values([format_rows $rows])"]
            set table ""
        }
        lappend arc $member
    }
    return $arc
}

set written {}
set pin ""
set group {}
set depth 0
set twins 0
set raised 0
set kept 0
set dropped 0
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        lappend written $line
        continue
    }
    if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend written $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
        continue
    }
    set text [join $group \n]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"([^"]+)"} $text -> related
    regexp {timing_type\s*:\s*(\w+)} $text -> type
    set clock [expr {[dict exists $clock_of $related] ? [dict get $clock_of $related] : ""}]
    set edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
    if {$mode eq "func" && [regexp {^scan_(in|out)\[} $pin]} {
        incr dropped
        set group {}
        continue
    }
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
        set side [dict get {setup max hold min} $check]
        set table ""
        set checked {}
        foreach member $group {
            if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $member -> indent table]} {
                set key [list $pin $clock $edge $side $table]
                if {[check_complete $key]} {
                    set member [string map [list (scalar) ($template)] $member]
                } else {
                    set table ""
                    incr kept
                }
            } elseif {$table ne "" && [string match *values(* $member]} {
                regexp {^(\s*)} $member -> indent
                lappend checked "${indent}index_1(\"$axis\");" "${indent}index_2(\"$clock_axis\");"
                set rows [lmap slew $slews {
                    lmap clock_slew $clock_slews {
                        format %.5f [expr {[check_margin $key $slew $clock_slew] * $scale}]
                    }
                }]
                set member "${indent}values([format_rows $rows]);"
                set table ""
                incr raised
            }
            lappend checked $member
        }
        set group $checked
    }
    if {$type in {rising_edge falling_edge} && $clock ne ""} {
        lappend written {*}[clocked_arc $group $pin $clock $edge max]
        set twin {}
        foreach member [clocked_arc $group $pin $clock $edge min] {
            lappend twin $member
            if {[regexp {^(\s*)timing_type\s*:} $member -> indent]} {
                lappend twin "${indent}when : \"[expr {$edge eq "rise" ? "" : "!"}]$related\";"
            }
        }
        lappend written {*}$twin
        incr twins
    } else {
        lappend written {*}$group
    }
    set group {}
}
write_lines $view_dir/$name.lib $written
puts "$name.lib: $twins clocked arcs given an early twin and tabled by clock slew, $raised check margins derated\
    and tabled by input and clock slew ($kept left as written), $dropped scan arcs taken out"

if {$mode eq "both" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mpa_part.lef
}
puts "views of [file tail $::env(VIEW_DB)] in $mode mode at the $corner corner in $view_dir"
