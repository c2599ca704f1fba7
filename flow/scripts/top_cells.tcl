# The top's own cells, flops and clock gates in a database, partitions aside
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set flops 0
set gates 0
set area 0.0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "mpa_part"} {
        incr partitions
        continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        incr flops
    } elseif {[string match ICG* $name]} {
        incr gates
    }
}
puts [format "stage %s: %d cells of the top's own (%.0f um2), %d flops, %d clock gates, %d partitions" \
    $::env(TOP_STAGE) $cells $area $flops $gates $partitions]
