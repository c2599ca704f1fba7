# Before the tree: take the partitions' clock pins off both clocks. The tree
# builder would balance them as sinks with the top's registers, and every
# partition register would then be clocked a whole partition tree later than
# the top's. They get a trunk of their own in top_cts_post.tcl.
set block [ord::get_db_block]
set ::top_partition_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpa_part"} {
        continue
    }
    foreach pin {clk_core clk_ring} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 850 "[$inst getName]/$pin has no clock net"
        }
        lappend ::top_partition_clock_pins [list $inst $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "took [llength $::top_partition_clock_pins] partition clock pins off the clock tree"

# Clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5
