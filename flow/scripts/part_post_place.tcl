# After global placement: spare cells for the ECO, then the scan chains
source $::env(PART_HOOKS)/part_spares.tcl
source $::env(PART_HOOKS)/scan_stitch.tcl
