# scan_en timed to every SE pin, one level and one mode a session (OpenROAD)

suppress_message STA 1212

proc cannot {message} {
    puts "SCAN_EN ERROR: $message"
    exit 2
}

foreach name {SCAN_EN_LIBS SCAN_EN_DB SCAN_EN_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot "$name is not set"
    }
}
foreach lib $::env(SCAN_EN_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        cannot "Liberty $lib: $message"
    }
}
if {![file exists $::env(SCAN_EN_DB)]} {
    cannot "no database $::env(SCAN_EN_DB)"
}
read_db $::env(SCAN_EN_DB)

# A routed database is timed on sign-off's parasitics and its tree; a placed
# one only for which paths exist.
set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
if {[catch {source $::env(SCAN_EN_SDC)} message]} {
    cannot "$::env(SCAN_EN_SDC): $message"
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        cannot "no parasitics $spef"
    }
    set channel [open $spef]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
        cannot "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

source [file join [file dirname [info script]] scan_enable_paths.tcl]
if {[catch {scan_enable_paths} result]} {
    cannot $result
}

set pins [dict get $result pins]
puts "scan_en in [file tail $::env(SCAN_EN_SDC)] on [file tail $::env(SCAN_EN_DB)],\
    parasitics [expr {$spef eq "" ? "none (placed, slack not meaningful)" : [file tail $spef]}]"
puts "endpoints: $pins SE pins of scan flops and clock gates, and partition scan_en pins"
set missed 0
if {!$pins} {
    puts "FAIL no SE pin in the design"
    set missed 1
} else {
    foreach check {setup hold} {
        set reached [dict get $result $check reached]
        set worst [dict get $result $check worst]
        set clocks [dict get $result $check clocks]
        puts [format "%-5s %6d of %d reached, clocks {%s}, worst slack %s ps at %s" $check $reached $pins $clocks \
                  [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [dict get $result $check worst_pin]]
        set missing [dict get $result $check missing]
        if {[llength $missing]} {
            puts "FAIL $check: [llength $missing] SE pins have no timed path from scan_en, such as [lrange $missing 0 4]"
            set missed 1
        }
    }
}
if {$missed} {
    puts "SCAN_EN FAIL"
    exit 1
}
puts "SCAN_EN PASS"
exit 0
