# mpa_top sign-off, scan shift mode: both clocks at 10 ns, scan_en held at 1,
# every port at 4000
set ::mpa_top_mode shift
source [file join [file dirname [info script]] mpa_top.sdc]
