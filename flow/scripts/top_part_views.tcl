# Partition views for the top, from the partition's database with its own
# flow settings: a Liberty timing model of one corner (VIEW_CORNER slow,
# typical or fast) and, with the slow corner, the abstract LEF. Each corner runs in a
# session of its own, because with several corners loaded every view gets
# the slow clock-to-output and hides hold at the top.

set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set stage [string index $::env(VIEW_DB) 0]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)

# The partition's flow SDC less its set_driving_cell: write_timing_model
# counts the clock port's driving cell into every arc (25 ps), which would
# let the top read hold from the partition better than it is.
set source [open $::env(SDC_FILE)]
set sdc [open $::env(VIEW_DIR)/mpa_part_views.sdc w]
set command ""
while {[gets $source line] >= 0} {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        puts -nonewline $sdc $command
    }
    set command ""
}
close $source
close $sdc

if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_DIR)/mpa_part_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# Mean clock arrival at the partition's registers, which the top's tree
# balances against
if {$stage >= 4} {
    set latency [open $::env(VIEW_DIR)/mpa_part_latency_$suffix.txt w]
    foreach clock {clk_core clk_ring} {
        puts $latency [format "%s %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $latency
}

# The top's own clock tree gives the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mpa_part_$suffix -cell_name mpa_part \
    $::env(VIEW_DIR)/mpa_part_$suffix.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mpa_part.lef
}
puts "views of $::env(VIEW_DB) at the $corner corner in $::env(VIEW_DIR)"
