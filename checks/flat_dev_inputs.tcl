# Netlist and placement-estimated SPEF of one level, standing in for the
# routed results while the flat timing scripts are developed

foreach lib $::env(DEV_LIBS) {
    read_liberty $lib
}
read_db $::env(DEV_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Same file under each corner's name, in sign-off's folder layout
file mkdir [file dirname $::env(DEV_NETLIST)] $::env(DEV_SPEF_DIR)
write_verilog $::env(DEV_NETLIST)
estimate_parasitics -placement -spef_file $::env(DEV_SPEF_DIR)/SS.spef
file copy -force $::env(DEV_SPEF_DIR)/SS.spef $::env(DEV_SPEF_DIR)/FF.spef
