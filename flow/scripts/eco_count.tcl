# Cells that the ECO added, removed, resized, moved or rewired, against the
# frozen partition's placed cells
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_DB)
set frozen_block [[$frozen_db getChip] getBlock]

# Fill, well taps and macros are not counted, as in the sign-off's placed cells
proc eco_cells {block} {
    set cells {}
    set fill {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$type eq "CORE_SPACER"} {
            dict set fill [$inst getName] $entry
        } elseif {$type ni {CORE_WELLTAP BLOCK}} {
            dict set cells [$inst getName] $entry
        }
    }
    return [list $cells $fill]
}

# Signal pins and their nets; a pin without a net maps to an empty name
proc eco_connections {block names} {
    set connections {}
    foreach name $names {
        set pins {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set connections $name $pins
    }
    return $connections
}
lassign [eco_cells $frozen_block] before fill_before
lassign [eco_cells $block] after fill_after

set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    set old [dict get $before $name]
    if {[lindex $entry 0] ne [lindex $old 0]} {
        lappend resized $name
    }
    if {[lrange $entry 1 end] ne [lrange $old 1 end]} {
        lappend moved $name
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}

# A kept cell counts as rewired when any signal pin is on another net: a
# spare taken into the new logic, or a frozen gate moved to a new net.
set kept {}
foreach name [dict keys $before] {
    if {[dict exists $after $name]} {
        lappend kept $name
    }
}
set connections_before [eco_connections $frozen_block $kept]
set connections_after [eco_connections $block $kept]
set rewired {}
foreach name $kept {
    if {[dict get $connections_before $name] ne [dict get $connections_after $name]} {
        lappend rewired $name
    }
}

# Spares that left their tie cells
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
                || ![string match spare_tie_net_* [[$iterm getNet] getName]])} {
                incr spares
                break
            }
        }
    }
}

set fill_added 0
dict for {name entry} $fill_after {
    if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $entry} {
        incr fill_added
    }
}
set fill_removed 0
dict for {name entry} $fill_before {
    if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $entry} {
        incr fill_removed
    }
}

# Outline, pins and macros must not move at all
proc eco_box {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc eco_fixed {block} {
    set fixed [dict create die [eco_box [$block getDieArea]] core [eco_box [$block getCoreArea]]]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] {*}[eco_box $box]]
            }
        }
        dict set fixed "pin [$bterm getName]" [lsort $shapes]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set fixed "macro [$inst getName]" [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fixed
}
set fixed_before [eco_fixed $frozen_block]
set fixed_after [eco_fixed $block]
set differences {}
dict for {key value} $fixed_before {
    if {![dict exists $fixed_after $key] || [dict get $fixed_after $key] ne $value} {
        lappend differences $key
    }
}
dict for {key value} $fixed_after {
    if {![dict exists $fixed_before $key]} {
        lappend differences $key
    }
}

# Each cell counts once, whatever changed about it
set total [dict size $before]
set distinct {}
foreach name [concat $added $removed $resized $moved $rewired] {
    dict set distinct $name 1
}
set changed [dict size $distinct]
set percent [expr {100.0 * $changed / $total}]
puts "frozen database: $::env(ECO_FROZEN_DB), $total placed cells"
puts "ECO database:    $::env(ECO_DB), [dict size $after] placed cells"
foreach kind {added removed resized moved rewired} {
    puts [format "%-8s %6d %s" $kind [llength [set $kind]] [lrange [lsort [set $kind]] 0 9]]
}
set placement_only [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
puts "added, removed, resized and moved alone (sign-off's figures): $placement_only"
puts "spares put to use: $spares"
puts "fill cells, not counted: $fill_removed taken out, $fill_added put in"
set outline_verdict [expr {[llength $differences] ? "FAIL" : "PASS"}]
puts [format "%s outline, %d pins and %d macros: %d differ %s" $outline_verdict \
    [llength [$frozen_block getBTerms]] [expr {[dict size $fixed_before] - [llength [$frozen_block getBTerms]] - 2}] \
    [llength $differences] [lrange $differences 0 9]]
set limit $::env(ECO_CHANGE_LIMIT)
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %d of %d placed cells changed (%.2f%%), limit %s%%" $verdict $changed $total $percent $limit]
if {$verdict eq "FAIL" || $outline_verdict eq "FAIL"} {
    exit 1
}
