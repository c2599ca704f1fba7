# Timed paths from scan_en to every scan flop's and clock gate's SE pin

# A hardened partition's own scan_en pin counts as one more endpoint at the
# top, where the partition is a Liberty model.
proc scan_enable_endpoints {} {
    set pins {}
    foreach pattern {SDF* ICG*} {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
            set pin [get_pins -quiet [get_full_name $cell]/SE]
            if {![llength $pin]} {
                error "[get_full_name $cell] ([get_property $cell ref_name]) has no SE pin"
            }
            lappend pins $pin
        }
    }
    foreach cell [get_cells -quiet -filter "ref_name == mpa_part"] {
        if {![get_property $cell is_hierarchical]} {
            lappend pins [get_pins [get_full_name $cell]/scan_en]
        }
    }
    return $pins
}

# Counts, worst slack and the pins that no timed path from scan_en reaches,
# for setup and for hold
proc scan_enable_paths {} {
    set port [get_ports -quiet scan_en]
    if {![llength $port]} {
        error "no port scan_en"
    }
    set pins [scan_enable_endpoints]
    set result [dict create pins [llength $pins]]
    if {![llength $pins]} {
        return $result
    }
    foreach pin $pins {
        dict set wanted [get_full_name $pin] 1
    }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -from $port -to $pins \
                      -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
        set reached {}
        set clocks {}
        set worst ""
        set worst_pin ""
        foreach end $ends {
            set name [get_full_name [get_property $end endpoint]]
            if {![dict exists $wanted $name] || [dict exists $reached $name]} {
                continue
            }
            dict set reached $name 1
            set clock [get_property $end endpoint_clock]
            dict incr clocks [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $name
            }
        }
        set missing {}
        foreach name [dict keys $wanted] {
            if {![dict exists $reached $name]} {
                lappend missing $name
            }
        }
        dict set result $check reached [dict size $reached]
        dict set result $check clocks $clocks
        dict set result $check worst $worst
        dict set result $check worst_pin $worst_pin
        dict set result $check missing [lsort $missing]
    }
    return $result
}
