# The fourth ECO round's chain ends (sourced by part_eco_split.tcl).
#
# The first flop of each scan chain hangs on scan_in through buffers and the
# last drives scan_out, so sign-off counts both as port registers for its
# port skew. The restitch after the tree orders each chain gate group by
# gate group, and its ends fall where they fall: on clean_7's and release_7's
# routes chain 4 began with u_link_rx/g_fifo[5].entry_beat[99], whose gated
# tree came late, 46.4 and 48.6 ps from the level's mean against 44.45.
# Reordering the chains at the tree moved hold elsewhere (runs/README.rst,
# clock_c7). Here, on the sign-off parasitics, an end flop more than 35 ps
# from the mean of its clock's registers at SS gives its place to the free
# register (no clock gate) of the same chain nearest it whose clock stands
# within 15 ps of the mean. Three scan inputs change and the hold buffers on
# the hops stay where they are:
#
#   head h, candidate f between p and n:  n.SI <- p's hop, f.SI <- scan_in's
#   net, h.SI <- f's hop; the chain runs scan_in, f, h, ..., p, n, ...
#   tail t: n.SI <- p's hop, f.SI <- the net into the scan_out buffer, that
#   buffer's input <- f's hop; the chain runs ..., t, f, scan_out.
#
# The chain list for the shift simulation is written again.

namespace eval part_chain_ends {}

# From a net through buffers: the first scan flop's SI that it reaches, or
# the buffer input that leads to the scan_out port
proc part_chain_ends::reached {net port_name} {
    set queue [list [list $net ""]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net entry
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return [list "" $entry]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list $inst ""]
            } elseif {[string match BUF* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$entry eq "" ? $iterm : $entry}]]
            }
        }
    }
    return [list "" ""]
}

proc part_chain_ends::gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The chain from scan_in_buffered_k: its flops and the buffer input that
# leads to scan_out[k]
proc part_chain_ends::chain {block k} {
    set net [$block findNet "scan_in_buffered_$k"]
    if {$net eq "NULL"} {
        error "part_chain_ends: no scan_in_buffered_$k"
    }
    set flops {}
    set port_name "scan_out\[$k\]"
    while 1 {
        lassign [reached $net $port_name] next out_pin
        if {$next eq ""} {
            break
        }
        if {[llength $flops] > 5000} {
            error "part_chain_ends: chain $k does not end"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {$out_pin eq "" || ![llength $flops]} {
        error "part_chain_ends: chain $k does not reach $port_name"
    }
    list $flops $out_pin
}

proc part_chain_ends::arrival {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
        return ""
    }
    get_property $pin arrival_max_rise
}

proc part_chain_ends::run {} {
    set block [ord::get_db_block]
    set clocks $::env(SCAN_CHAIN_CLOCKS)
    # Each clock's mean over the flops of its chains, which hold every
    # register of the level but the clock gates
    set sums {}
    for {set k 0} {$k < [llength $clocks]} {incr k} {
        set clock [lindex $clocks $k]
        lassign [chain $block $k] flops out_pin
        foreach inst $flops {
            set value [arrival $inst]
            if {$value eq ""} {
                error "part_chain_ends: no clock arrival at [$inst getName]"
            }
            dict lappend sums $clock $value
        }
    }
    set means {}
    dict for {clock values} $sums {
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set moved 0
    set lists {}
    for {set k 0} {$k < [llength $clocks]} {incr k} {
        set mean [dict get $means [lindex $clocks $k]]
        foreach end {head tail} {
            lassign [chain $block $k] flops out_pin
            set inst [lindex $flops [expr {$end eq "head" ? 0 : "end"}]]
            set late [expr {[arrival $inst] - $mean}]
            if {abs($late) <= 35.0} {
                continue
            }
            lassign [$inst getLocation] ex ey
            set best -1
            set best_distance -1
            for {set i 1} {$i < [llength $flops] - 1} {incr i} {
                set candidate [lindex $flops $i]
                if {[gate_of $candidate] ne "" || [string match */stage1* [$candidate getName]]} {
                    continue
                }
                set value [arrival $candidate]
                if {$value eq "" || abs($value - $mean) > 15.0} {
                    continue
                }
                lassign [$candidate getLocation] x y
                set distance [expr {abs($x - $ex) + abs($y - $ey)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                puts [format "chain ends: chain %d %s %s at %+.1f ps from the mean, no free register near the mean" \
                    $k $end [$inst getName] $late]
                continue
            }
            set f [lindex $flops $best]
            set n [lindex $flops [expr {$best + 1}]]
            set f_si [$f findITerm SI]
            set n_si [$n findITerm SI]
            set p_hop [$f_si getNet]
            set f_hop [$n_si getNet]
            # Take f out between p and n
            $n_si disconnect
            $n_si connect $p_hop
            if {$end eq "head"} {
                set h_si [$inst findITerm SI]
                set in_net [$h_si getNet]
                $f_si disconnect
                $f_si connect $in_net
                $h_si disconnect
                $h_si connect $f_hop
            } else {
                set out_net [$out_pin getNet]
                $f_si disconnect
                $f_si connect $out_net
                $out_pin disconnect
                $out_pin connect $f_hop
            }
            incr moved
            puts [format "chain ends: chain %d %s %s at %+.1f ps from the mean, replaced by %s at %+.1f ps, %.1f um away" \
                $k $end [$inst getName] $late [$f getName] [expr {[arrival $f] - $mean}] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
        lassign [chain $block $k] flops out_pin
        set position 0
        foreach inst $flops {
            lappend lists "$k [lindex $clocks $k] $position [$inst getName]"
            incr position
        }
    }
    dict for {clock mean} $means {
        puts [format "chain ends: %s registers' mean %.1f ps at SS" $clock $mean]
    }
    puts "chain ends: $moved chain ends replaced"
    if {$moved} {
        set path [file join [file dirname $::env(REPORTS_DIR)] base scan_chains.txt]
        set report [open $path w]
        puts $report "# chain clock position flop (generated by flow/scripts/part_eco_chain_ends.tcl)"
        foreach line $lists {
            puts $report $line
        }
        close $report
        puts "chain ends: chain list written again to $path"
    }
}

part_chain_ends::run
