# Before the tree: take the macros' clock pins off clk_core, so that the tree
# builder does not put the 18 macros on a tree of their own, clocked well ahead
# of the registers (every macro input then needed hold buffers). They go back
# onto the register tree in part_cts_post.tcl.
set block [ord::get_db_block]
set ::part_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend ::part_macro_clock_pins [list $inst $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "took [llength $::part_macro_clock_pins] macro clock pins off the clock tree"

# Clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5
