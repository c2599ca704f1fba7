# setup_ready's tree: a buffer at the far end of a long input wire moves
# toward its driver, sourced by top_eco.tcl after the other steps
# (TOP_ECO_READY_MOVE=1), on the sign-off parasitics.
#
# The tree's second level runs along the east edge: one buffer near the
# port drives eight column buffers from y 36 to 264 um on one net. On
# release_11's routed top the worst setup_ready path, into output group 6
# at the north end (-2.3 ps at SS), spent 39.9 ps in the wire from
# top_ready_72 to top_ready_71, 114 um away, and reached top_ready_71 with
# 123.5 ps of slew, which made that buffer 42.8 ps slow. At FF the same
# group keeps 21.5 ps of hold. A buffer moved to the middle of its input
# wire splits one long wire into two driven halves.
#
# Each buffer or inverter of the tree on a path with less than
# TOP_ECO_READY_MARGIN ps of setup slack at SS, whose input wire (from its driver's output pin to its input pin, the
# later of rise and fall at SS) takes more than TOP_ECO_READY_WIRE ps, is
# moved to the midpoint between its place and its driver's. It is listed in
# top_eco_free, so that top_eco.tcl legalizes it, and its two nets are
# routed again with the ECO's other changes. It is listed in top_eco_clear
# too, so that the cells within 2 um of its new place lose their routes
# before the route. Its new wires are not timed
# here: the round's own extraction and sign-off time them.

set ready_wire $::env(TOP_ECO_READY_WIRE)
set ready_margin $::env(TOP_ECO_READY_MARGIN)
set ready_port [get_ports setup_ready]
if {![llength $ready_port]} {
    error "top_eco_ready_move: no port setup_ready"
}

# The later of a pin's rise and fall arrivals at SS, in ps
proc top_ready_arrival {pin} {
    set late 0.0
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            set late [expr {max($late, $value)}]
        }
    }
    return $late
}

# The tree's cells on setup_ready's paths within the margin at SS
set ready_cells {}
foreach end [find_timing_paths -from $ready_port -path_delay max -scenes slow -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $ready_margin] {
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            dict set ready_cells [$inst getName] $inst
        }
    }
}

set ready_moved 0
dict for {name inst} $ready_cells {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set driver_inst [$driver getInst]
    set wire [expr {[top_ready_arrival [get_pins $name/A]]
                    - [top_ready_arrival [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]]}]
    if {$wire <= $ready_wire} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver_inst getLocation] dx dy
    set nx [expr {($x + $dx) / 2}]
    set ny [expr {($y + $dy) / 2}]
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
    lappend top_eco_free $name
    lappend top_eco_clear $name
    incr ready_moved
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "ready move: %s (%s) from (%.1f %.1f) to (%.1f %.1f) um, toward %s; input wire %.1f ps at SS" \
        $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}] [$driver_inst getName] $wire]
}
puts "ready move: $ready_moved of [dict size $ready_cells] tree cells on paths under $ready_margin ps moved (input wire over $ready_wire ps)"
