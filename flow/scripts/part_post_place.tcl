# After global placement: spare cells for the ECO, the scan chains, then the
# output port buffers at their pins
source $::env(PART_HOOKS)/part_spares.tcl
source $::env(PART_HOOKS)/scan_stitch.tcl
source $::env(PART_HOOKS)/part_port_buffers.tcl
