# Cell count, flops and area by unit of the partition, from a saved database

read_db $::env(PART_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Units are module instances down to two levels, taken from each cell's
# name, and a generate loop counts with the module around it. Cells that
# synthesis or repair added at the top level count as "(top)".
set units {}
set counts {}
set areas {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    # Filler and decap cells count neither as cells nor as used area.
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr fill
        continue
    }
    set path {}
    foreach part [lrange [split $name /] 0 end-1] {
        if {[llength $path] == 2 || [string first {[} $part] >= 0} {
            break
        }
        lappend path $part
    }
    set unit [join $path /]
    if {$unit eq ""} {
        set unit "(top)"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "TAPCELL*" [$master getName]]} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind flop
    }
    dict incr counts $unit,$kind
    dict set areas $unit,$kind [expr {[dict exists $areas $unit,$kind] ? [dict get $areas $unit,$kind] + $area : $area}]
    if {$unit ni $units} {
        lappend units $unit
    }
    if {$kind ne "macro" && [string match "*_ASAP7_75t_SL" [$master getName]]} {
        dict incr counts total,slvt
    }
}

proc figure {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

puts [format "%-36s %8s %8s %10s %7s %10s" unit cells flops "cell um2" macros "macro um2"]
set total_cells 0
set total_flops 0
set total_area 0.0
set total_macros 0
set total_macro_area 0.0
foreach unit [lsort $units] {
    set cells [expr {[figure $counts $unit,cell] + [figure $counts $unit,flop]}]
    set flops [figure $counts $unit,flop]
    set area [expr {[figure $areas $unit,cell] + [figure $areas $unit,flop]}]
    set macros [figure $counts $unit,macro]
    set macro_area [figure $areas $unit,macro]
    puts [format "%-36s %8d %8d %10.1f %7d %10.1f" $unit $cells $flops $area $macros $macro_area]
    incr total_cells $cells
    incr total_flops $flops
    incr total_macros $macros
    set total_area [expr {$total_area + $area}]
    set total_macro_area [expr {$total_macro_area + $macro_area}]
}
puts [format "%-36s %8d %8d %10.1f %7d %10.1f" total $total_cells $total_flops $total_area $total_macros $total_macro_area]

set taps 0
set tap_area 0.0
foreach unit $units {
    incr taps [figure $counts $unit,tap]
    set tap_area [expr {$tap_area + [figure $areas $unit,tap]}]
}
set slvt [figure $counts total,slvt]
puts [format "taps %d (%.1f um2), SLVT %d of %d cells (%.1f%%)" \
    $taps $tap_area $slvt $total_cells [expr {100.0 * $slvt / max($total_cells, 1)}]]

# Utilization over the core, once there is one
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area > 0} {
    set used [expr {$total_area + $total_macro_area + $tap_area}]
    puts [format "core %.2f x %.2f um, utilization %.1f%% (cells, macros and taps %.1f um2)" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
        [expr {100.0 * $used / $core_area}] $used]
}
