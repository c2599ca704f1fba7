# Placed timing at the slow corner and the routing congestion estimate of the
# partition. Run through ORFS's "run" target, which sets the flow's settings.
# Scan flops are not inserted yet, so shift paths are not in these figures.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PART_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing at SS
puts "== setup, ideal clocks"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "== hold, ideal clocks"
report_worst_slack -min -digits 1
puts "== worst paths"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
foreach group {clk_core clk_ring} {
    puts "== worst path to $group"
    report_checks -path_delay max -scenes slow -path_group $group -format summary -digits 1
}

puts "== failing setup endpoints: [sta::endpoint_violation_count max]"

# Cell mix after placement
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "== SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Static drop estimate at SS: every net toggling at 0.2 and the macros at
# the power of the limits, fed from the M6 straps. Before the clock tree a
# clock gate carries its whole gated load, so the figure is pessimistic there.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set macro_power {fakeregfile_64x64 0.0015 fakeregfile_128x64 0.002}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
    }
}
puts "== power and static drop estimate"
report_power -corner slow
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

# Congestion estimate: a global route in this session only
puts "== global route estimate"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/part_congestion.rpt
