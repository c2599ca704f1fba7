# mpa_top sign-off, scan mode: both clocks at 10 ns, scan_en timed as data,
# every port at 4000
set ::mpa_top_mode shift
source [file join [file dirname [info script]] mpa_top.sdc]
