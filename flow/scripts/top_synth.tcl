# Stock synthesis, then plain names for the partitions
source $::env(SCRIPTS_DIR)/synth.tcl

# A partition inside a generate block comes out as g_part6.u_part6. The
# floorplan, the constraints and sign-off name it u_part6, so it takes the
# name of its own instance.
set renamed 0
yosys cd $::env(DESIGN_NAME)
foreach cell [split [string trim [tee -q -s result.string select -list t:mpa_part]] "\n"] {
    set name [lindex [split $cell /] end]
    if {![regexp {(u_part\d+)$} $name -> plain]} {
        error "partition instance $name has no u_partN name"
    }
    if {$name ne $plain} {
        yosys rename $name $plain
        incr renamed
    }
}
yosys cd ..
puts "Renamed $renamed partition instances"
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
