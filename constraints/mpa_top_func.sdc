# mpa_top sign-off, functional mode: the flow constraints with scan_en held at 0
set ::mpa_top_mode func
source [file join [file dirname [info script]] mpa_top.sdc]
