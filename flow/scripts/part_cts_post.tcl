# After the tree: hang each macro's clock pins on the leaf net of the nearest
# register that the tree clocks without a gate, so the macros are clocked with
# their address registers. Then time with the propagated tree against the SDC
# read again, and repair setup and hold at both corners.
set block [ord::get_db_block]

# Leaf nets of the tree that no clock gate drives, with the registers on them
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match fakeregfile_* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set driver_gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set driver_gated 1
        }
    }
    if {!$driver_gated} {
        lappend leaves [list $inst $net]
    }
}

foreach entry $::part_macro_clock_pins {
    lassign $entry macro pin original
    set box [$macro getBBox]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf register net
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 810 "no ungated clock leaf for [$macro getName]/$pin"
    }
    [$macro findITerm $pin] connect $best
}
puts "hung [llength $::part_macro_clock_pins] macro clock pins on register leaves"

# Timing with the tree built
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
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
