# mpa_top read flat with its eight partitions: what the partition's own SDC
# says about its inside, for every instance. Sourced after the top's mode file.

# The register files have a typical view only. The top's SDC derates them by
# 10% once their Liberty is loaded, which a flat session must do.
if {![llength [get_lib_cells -quiet */fakeregfile_*]]} {
    error "no fakeregfile Liberty loaded: the register files would time without their 10% derate"
}

# Ring and core crossings, all inside each partition's mpa_ring_bridge. Each
# capture is a synchronizer's first stage or a register loaded only under the
# other side's synchronized qualifier, so one core period bounds the wire and
# logic, and hold across the crossing is not a real check.
set ring_to_core [get_cells {u_part*/*/u_request_sync/stage1* u_part*/*/core_held*}]
set core_to_ring [get_cells {u_part*/*/u_acknowledge_sync/stage1* u_part*/*/ring_copy*}]
foreach {name cells} [list ring_to_core $ring_to_core core_to_ring $core_to_ring] {
    if {![llength $cells] || [llength $cells] % [llength [get_cells u_part*]]} {
        error "$name matches [llength $cells] cells, not the same number in every partition"
    }
}
# The bounds end at the data pins, so that in shift mode scan_en keeps its
# own 10 ns check into the same flops' SE pins.
set ring_to_core [get_pins -of_objects $ring_to_core -filter "name == D"]
set core_to_ring [get_pins -of_objects $core_to_ring -filter "name == D"]

# Ring to core: the request synchronizer and the value held under the
# request, bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
# No hold check: the synchronizer may take the request on any edge, and the
# held value stays still while the request is high.
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# Core to ring: the acknowledge synchronizer and the status snapshot held
# under the acknowledge, bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
# No hold check: the synchronizer may take the acknowledge on any edge, and
# the snapshot stays still while the acknowledge is high.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
