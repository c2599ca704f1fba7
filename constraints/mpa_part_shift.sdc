# mpa_part scan mode (ps, fF): both clocks at 100 MHz, every port 4000 ps

# scan_en is not held. It switches between shift and capture on the 10 ns
# clock in every pattern, so it is timed as data like the other scan ports,
# to every scan flop's SE pin and every clock gate's test enable on both
# clocks, and the flops' functional inputs are timed for the capture cycle.

# Clocks, driven in phase by the tester, so paths between them are timed
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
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

# Core domain ports and chains 0 to 4
set core_inputs [get_ports {ms_valid ms_data[*] pair_turn pair_stop rst_core_n scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {ms_credit pair_valid pair_data[*] pair_head_valid pair_head_seq[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring domain ports and chain 5
set ring_inputs [get_ports {ring_in[*] rst_ring_n scan_in[5]}]
set ring_outputs [get_ports {ring_out[*] scan_out[5]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring and core crossings, all inside mpa_ring_bridge, bounded as in
# functional mode. Each capture is a synchronizer's first stage or a register
# loaded only under the other side's synchronized qualifier, so hold across
# the crossing is not a real check. The bounds end at the data pins, so that
# scan_en keeps its own 10 ns check into the same flops' SE pins.
set ring_to_core [get_pins -of_objects [get_cells -hierarchical {*/u_request_sync/stage1* */core_held*}] -filter "name == D"]
set core_to_ring [get_pins -of_objects [get_cells -hierarchical {*/u_acknowledge_sync/stage1* */ring_copy*}] -filter "name == D"]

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
