# mpa_part flow constraints (ps, fF), scan_en left free

# Clocks
create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry 10%.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Mesh-shader link
set ms_inputs [get_ports {ms_valid ms_data[*]}]
set_input_delay {*}$core -max 400 $ms_inputs
set_input_delay {*}$core -min 0 $ms_inputs
set_output_delay {*}$core -max 400 [get_ports ms_credit]
set_output_delay {*}$core -min 0 [get_ports ms_credit]

# Pair bus to the spine
set pair_outputs [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$core -max 450 $pair_outputs
set_output_delay {*}$core -min 0 $pair_outputs
set head_outputs [get_ports {pair_head_valid pair_head_seq[*]}]
set_output_delay {*}$core -max 600 $head_outputs
set_output_delay {*}$core -min 0 $head_outputs
set turn_inputs [get_ports {pair_turn pair_stop}]
set_input_delay {*}$core -max 600 $turn_inputs
set_input_delay {*}$core -min 0 $turn_inputs

# Core reset, from the top's last reset register beside the pin
set_input_delay {*}$core -max 200 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Control ring and its reset
set ring_inputs [get_ports {ring_in[*] rst_ring_n}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# Scan ports in functional timing. Chains 0 to 4 are on clk_core and come
# straight from the top's ports, chain 5 is on clk_ring.
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 400 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs

# Flow only: scan_en reaches all 5,165 scan flops and keeps its hold check,
# but gets ten core cycles of setup. Sign-off's func mode holds it at 0, and
# its shift mode times it as data on the 10 ns clock to every SE pin, so one
# core cycle would only draw repair on a tree that no functional path uses.
if {![info exists ::mpa_part_mode]} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
    # Its budget counts from clk_core, so its paths to the ring's scan flops
    # and clock gate would be timed across the asynchronous clocks. They are
    # timed only in sign-off's shift mode, where both clocks run in phase at
    # 10 ns.
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_ring]
}
set_output_delay {*}$core -max 400 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# Ring and core crossings, all inside mpa_ring_bridge. Each capture is either
# a synchronizer's first stage or a register loaded only under the other
# side's synchronized qualifier, so one core period bounds the wire and
# logic, and hold across the crossing is not a real check.
set ring_to_core [get_cells -hierarchical {*/u_request_sync/stage1* */core_held*}]
set core_to_ring [get_cells -hierarchical {*/u_acknowledge_sync/stage1* */ring_copy*}]

# Ring to core: the request synchronizer and the value held under the
# request, bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
# No hold check: the synchronizer may take the request on any edge, and
# the held value stays still while the request is high.
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# Core to ring: the acknowledge synchronizer and the status snapshot held
# under the acknowledge, bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
# No hold check: the synchronizer may take the acknowledge on any edge,
# and the snapshot stays still while the acknowledge is high.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
