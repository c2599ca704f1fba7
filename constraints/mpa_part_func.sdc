# mpa_part functional mode (ps, fF)

# Scan shift is off in functional operation, and the clock gates' test
# enables with it.
set_case_analysis 0 [get_ports scan_en]
set ::mpa_part_mode func

source [file join [file dirname [info script]] mpa_part.sdc]
