# mpa_top constraints (ps, fF). The flow reads this file as it stands, with
# scan_en free so that shift paths get hold repair; the sign-off modes set
# ::mpa_top_mode to func or shift and read it through their own files.

set mode [expr {[info exists ::mpa_top_mode] ? $::mpa_top_mode : "flow"}]
set shift [expr {$mode eq "shift"}]

# Clocks
create_clock -name clk_core -period [expr {$shift ? 10000 : 889}] [get_ports clk_core]
create_clock -name clk_ring -period [expr {$shift ? 10000 : 5000}] [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable. Shift mode leaves it free: it switches between shift and
# capture on the 10 ns clock in every pattern, so it is timed as data to
# every SE pin, clock gate test enable and partition scan_en pin.
if {$mode eq "func"} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry 10%. They are
# seen only when the partitions are read flat.
if {[llength [get_lib_cells -quiet */fakeregfile_*]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Flat
# timing and the view comparison, which see the partitions' registers too,
# set ::mpa_top_own_registers and count from the top's own, as sign-off does.
source /opt/signoff/sdc.tcl
if {[info exists ::mpa_top_own_registers]} {
    source [file join [file dirname [info script]] mpa_top_own_arrival.tcl]
    set core [mpa_top_own_arrival clk_core]
    set ring [mpa_top_own_arrival clk_ring]
} else {
    set core [at_mean_arrival clk_core]
    set ring [at_mean_arrival clk_ring]
}

# Shift mode times every port at 4000.
proc mpa_top_budget {direction clock max ports} {
    if {[info exists ::mpa_top_mode] && $::mpa_top_mode eq "shift"} {
        set max 4000
    }
    set_${direction}_delay {*}$clock -max $max $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# Mesh-shader links
mpa_top_budget input $core 355 [get_ports {ms_valid[*] ms_data[*]}]
mpa_top_budget output $core 355 [get_ports {ms_credit[*]}]

# Setup link
mpa_top_budget output $core 578 [get_ports {setup_valid setup_data[*]}]
mpa_top_budget input $core 578 [get_ports setup_ready]

# Dispatcher link
mpa_top_budget output $core 445 [get_ports {disp_valid disp_data[*]}]
mpa_top_budget input $core 445 [get_ports disp_ready]

# Control ring
mpa_top_budget input $ring 2000 [get_ports {ring_in[*]}]
mpa_top_budget output $ring 2000 [get_ports {ring_out[*]}]

# Raw resets, each into its domain's synchronizer
mpa_top_budget input $core 355 [get_ports rst_core_n]
mpa_top_budget input $ring 355 [get_ports rst_ring_n]

# Scan. Chain 7 and chain 5 of every partition (scan bit 8 + 6k + 5) are on
# clk_ring, the other chains on clk_core.
set chains [llength [get_ports {scan_in[*]}]]
set ring_chains [list 7]
for {set bit 13} {$bit < $chains} {incr bit 6} {
    lappend ring_chains $bit
}
set scan_core_in {}
set scan_core_out {}
set scan_ring_in {}
set scan_ring_out {}
for {set bit 0} {$bit < $chains} {incr bit} {
    if {$bit in $ring_chains} {
        lappend scan_ring_in "scan_in\[$bit\]"
        lappend scan_ring_out "scan_out\[$bit\]"
    } else {
        lappend scan_core_in "scan_in\[$bit\]"
        lappend scan_core_out "scan_out\[$bit\]"
    }
}
mpa_top_budget input $core 355 [get_ports [concat scan_en $scan_core_in]]
mpa_top_budget output $core 355 [get_ports $scan_core_out]
mpa_top_budget input $ring 355 [get_ports $scan_ring_in]
mpa_top_budget output $ring 355 [get_ports $scan_ring_out]

if {$mode eq "func"} {
    # Functional mode holds scan_en at 0, so no flop takes its scan input and
    # the scan data inputs are held low as well. The partition's Liberty
    # model serves both modes and keeps its scan_in arcs whatever scan_en is:
    # left free, the chains were timed through the partitions at one core
    # cycle (scan_in[50] to u_part7/scan_in[0] at -595.2 ps, runs
    # top_route_3), and as false paths the ports counted as asynchronous
    # inputs in the crossings check. Shift mode times them at 10 ns.
    set_case_analysis 0 [get_ports {scan_in[*]}]
    # The chains' ends at scan_out carry a functional flop's output that no
    # one reads in functional mode; shift mode times them at 10 ns.
    set_false_path -to [get_ports {scan_out[*]}]
}

if {$mode eq "flow"} {
    # Flow only: scan_en keeps its hold check but gets ten core cycles of
    # setup. Sign-off's func mode holds it constant and its shift mode times
    # it as data on the 10 ns clock, so one core cycle from the west edge to
    # the east columns would only draw repair.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
    # Its budget counts from clk_core, so its paths to the ring's scan flops
    # and clock gate would be timed across the asynchronous clocks. They are
    # timed only in sign-off's shift mode, where both clocks run in phase at
    # 10 ns.
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_ring]
    # The scan data ports likewise: in sign-off's shift mode they move with
    # the 10 ns clock, and sign-off's func mode holds scan_en at 0, where no
    # flop takes its scan input. Timed at one core cycle, the partitions'
    # chains from the west edge to the east columns drew repair to a path
    # that no mode uses (u_part3/scan_in[4] at -140.7 ps, runs top_cts_3).
    set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}]
    set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}]
    set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
    set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
}

# Ring to core bridge
set bridge u_top_ring.u_bridge

set request_sync [get_pins $bridge.u_request_sync.stage1*/D]
# The request enters a two-flop synchronizer on clk_core. One core period
# keeps the wire to its first stage short; hold has no meaning across the
# asynchronous clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_ring] -to $request_sync
# no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to $request_sync

set acknowledge_sync [get_pins $bridge.u_acknowledge_sync.stage1*/D]
# The acknowledge enters a two-flop synchronizer on clk_ring, bounded and
# freed of hold alike.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
# no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

set ring_copy [get_pins $bridge.ring_copy*/D]
# The ring copy takes the core snapshot only while the synchronized
# acknowledge is high, and the snapshot stays unchanged until the request
# falls, so the value is stable for two ring cycles when it is captured.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_copy
# no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to $ring_copy
