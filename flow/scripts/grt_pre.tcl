# Before global routing: take the clock tree's non-default rules off its nets.
# With them, the incremental route after hold repair dropped the rules of the
# link receiver's gated clock nets one after another and ran for over an hour
# (runs part_grt_2); the top's first global route dropped one of a FIFO clock
# net and started over (runs top_route_1). The nets keep the default width
# and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "took the non-default rule off $cleared nets"

# Routing reserve of the level, where its configuration sets one
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
    puts "global routing reserve $::env(GRT_LAYER_ADJUSTMENT) on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# Wire capacitance of the level's estimate, where its configuration scales
# it. The platform's values are read again from its RC script.
if {[info exists ::env(GRT_WIRE_CAP_SCALE)]} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set scaled 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $::env(GRT_WIRE_CAP_SCALE)}]
            incr scaled
        }
    }
    close $channel
    if {!$scaled} {
        error "no layer RC found in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    puts "wire capacitance of $scaled layers scaled by $::env(GRT_WIRE_CAP_SCALE)"
}

# Clock nets on the level's lower-resistance layers. Left to the full range,
# the router put more than half of the partition's clock wire on M2 and M3
# (4,407 and 5,640 um of 19,249 um in part_eco_9), at two to four times the
# resistance per um of M4 to M6, while the tree was built and balanced on an
# M5 estimate. A clock net's delay then rested on its route:
# clknet_0_u_link_rx/g_fifo[3].entry_clk read 60 ps more at FF in
# part_eco_9 (236 um, 29 um of them on M3) than after the late ECO routed
# it again (141 um). The router keeps this range only for nets that feed no
# register's clock pin, so the leaves stay on the full range; and the
# incremental routes after the repairs put those nets back on it too,
# unless their buffers stay where they are (part_grt_7).
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)] && $::env(CLOCK_MIN_ROUTING_LAYER) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    puts "clock nets routed on $::env(CLOCK_MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# The clock buffers and gates keep their places through the repairs after
# the global route, so that legalization leaves their nets alone.
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)] && $::env(CLOCK_MIN_ROUTING_LAYER) ne ""} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set out [$inst findITerm Y]
        } elseif {[string match ICG* $master]} {
            set out [$inst findITerm GCLK]
        } else {
            continue
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"
            || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus FIRM
        incr held
    }
    puts "$held clock buffers and gates held in place"
}
