# Degenerate-triangle ECO on the frozen routed partition
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROZEN_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst slack and total negative slack of each scene, in ps
proc eco_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            puts [format "%s %s %s: worst %s ps, tns %s ps" $stage $corner $side \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
        }
    }
}

# Worst paths from the record registers of cycle 1
proc eco_record_paths {stage} {
    set registers [get_cells u_unpack/record_data*]
    puts "$stage: paths from the record registers"
    report_checks -from $registers -path_delay max -corner slow -digits 1 -group_path_count 5 -format end
    report_checks -from $registers -path_delay max -corner slow -digits 1
    report_checks -from $registers -path_delay min -corner fast -digits 1 -group_path_count 5 -format end
}

# Timing before the change
set spef_slow $::env(ECO_SPEF)/SS.spef
set spef_fast $::env(ECO_SPEF)/FF.spef
if {![file exists $spef_slow] || ![file exists $spef_fast]} {
    error "no sign-off parasitics SS.spef and FF.spef in $::env(ECO_SPEF)"
}

# The tree builder escaped the slashes in the names it made under kept
# modules, and the sign-off parasitics carry them plain. The names are made
# plain while parasitics are read, and escaped again before any edit so that
# every cell keeps its name in the written database.
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        lappend renamed $object [$object getName] $plain
    }
}

# Keeps the D_NET sections of a SPEF file whose nets are (keep 1) or are not
# (keep 0) named in the list, and everything ahead of the first one
proc eco_spef_subset {spef list keep output} {
    exec awk -v list=$list -v keep=$keep {
        BEGIN { while ((getline name < list) > 0) listed[name] = 1 }
        /^\*NAME_MAP/ { mapping = 1 }
        /^\*(PORTS|D_NET)/ { mapping = 0 }
        mapping && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in listed) indexed[$1] = 1 }
        /^\*D_NET/ { name = $2; gsub(/\\/, "", name); leave = (($2 in indexed) || (name in listed)) != keep }
        !leave { print }
        /^\*END/ { leave = 0 }
    } $spef > $output
}

# Sign-off parasitics per corner, read with the file's own divider, less the
# nets named in the list skip. The flow's extraction cannot stand in for them
# before the route, because it rewrites the wires and the router then found
# about 0.7 million violations in the first third of its first pass.
set spef_divider [lindex [exec grep -m1 DIVIDER $spef_slow] 1]
proc eco_read_signoff {{skip ""}} {
    global renamed spef_divider
    foreach {object name plain} $renamed {
        $object rename $plain
    }
    sta::set_path_divider $spef_divider
    foreach {corner spef} [list slow $::spef_slow fast $::spef_fast] {
        if {$skip ne ""} {
            set kept $::env(RESULTS_DIR)/eco_kept_[file tail $spef]
            eco_spef_subset $spef $skip 0 $kept
            set spef $kept
        }
        read_spef -corner $corner $spef
    }
    sta::set_path_divider /
    foreach {object name plain} $renamed {
        $object rename $name
    }
}
eco_read_signoff

# The SDC must come after the parasitics, as in sign-off. Its port budgets
# take the register whose clock arrival is nearest the mean as reference, and
# read before the parasitics they picked one that is not, which put the
# inputs about 50 ps late (-41.8 ps of setup where sign-off read +10.7 ps).
read_sdc $::env(PART_SDC)
puts "timing on the sign-off parasitics of $::env(ECO_SPEF)"
eco_slack before
eco_record_paths before

# Antenna repair after the change runs only while the change has added
# violations, since each round routes the block again.
set antennas_before [check_antennas]
puts "$antennas_before nets break an antenna rule before the change"

puts "renamed [expr {[llength $renamed] / 3}] cells and nets for the parasitics"

# Incremental global routing follows every edit from here on. The flow's
# layer reserve (GRT_LAYER_ADJUSTMENT, 15%) is for the first global route,
# before any wire exists. Here the frozen nets' routes already take their
# tracks, and with the reserve on top of them the changed nets found the
# region beside unpack's macros full and went round it: on a copy of
# release_11's partition their guides ran 4,903 um against 3,201 um of
# half-perimeter, one net of 17 um over 83 um, and in release_11 a net of
# pins 6 um apart was routed 185.5 um long. Without the reserve
# (ECO_PART_GRT_ADJUSTMENT, 0) the same guides ran 4,038 um, the longest
# 52 um; the detailed route has the tracks that the reserve held back.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_PART_GRT_ADJUSTMENT)
global_route -start_incremental

# Resynthesized unpack: cells, the net each pin is on, drivers and readers
set module mpa_unpack
set prefix u_unpack/
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
set start [string first "\nmodule $module\(" $text]
if {$start < 0} {
    error "no module $module in $::env(ECO_NETLIST)"
}
set body [string range $text $start [string first "\nendmodule" $text $start]]
regsub -all {\(\*[^*]*\*\)} $body {} body

set cells {}
set driver {}
set readers {}
foreach {match type name connections} [regexp -all -inline \
        {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);} $body] {
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
        continue
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set pins $pin $net
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set driver $net [list $name $pin]
        } else {
            dict lappend readers $net $name
        }
    }
    dict set cells $name [list $master $pins]
}
puts "read [dict size $cells] cells of $module from $::env(ECO_NETLIST)"

# Liberty function of each output, as a Tcl expression over the input pins
set functions {}
proc eco_function {master pin} {
    global functions
    set key "[$master getName]/$pin"
    if {![dict exists $functions $key]} {
        set cell [sta::find_liberty_cell [$master getName]]
        set ports [$cell liberty_port_iterator]
        set function ""
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port bus_name] eq $pin} {
                set function [$port function]
            }
        }
        $ports finish
        set function [string map {! ~ * & + |} $function]
        regsub -all {\m([A-Za-z]\w*)\M} $function {$value(\1)} function
        dict set functions $key $function
    }
    return [dict get $functions $key]
}

proc eco_output {cell} {
    global cells
    lassign [dict get $cells $cell] master pins
    dict for {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            return [list $pin $net]
        }
    }
}

proc eco_is_buffer {cell} {
    global cells
    lassign [dict get $cells $cell] master pins
    if {[$master isSequential]} {
        return 0
    }
    lassign [eco_output $cell] pin net
    return [regexp {^\$value\(\w+\)$} [eco_function $master $pin]]
}

# The net that a chain of buffers starts from
proc eco_source {net} {
    global driver
    while {[dict exists $driver $net] && [eco_is_buffer [lindex [dict get $driver $net] 0]]} {
        lassign [dict get $driver $net] cell
        lassign [dict get $::cells $cell] master pins
        dict for {pin input} $pins {
            if {$input ne $net} {
                set net $input
                break
            }
        }
    }
    return $net
}

# Records of cycle 1, 29 bits each: indices i0, i1, i2 in bits 0 to 23 and the
# cull bit in bit 24. Each net gets the record whose registers are the only
# ones in its fan-in (-1 for anything else) and those registers.
set records 4
set record_of {}
for {set record 0} {$record < $records} {incr record} {
    for {set bit 0} {$bit < 25} {incr bit} {
        dict set record_of "\\record_data\[[expr {29 * $record + $bit}]\]\$_DFFE_PP_" $record
    }
}
set support {}
proc eco_support {net} {
    global support driver cells record_of
    if {[dict exists $support $net]} {
        return [dict get $support $net]
    }
    set result {-1 {}}
    if {[dict exists $driver $net]} {
        lassign [dict get $driver $net] cell
        lassign [dict get $cells $cell] master pins
        if {[$master isSequential]} {
            if {[dict exists $record_of $cell]} {
                set result [list [dict get $record_of $cell] [list $cell]]
            }
        } else {
            set record ""
            set registers {}
            dict for {pin input} $pins {
                if {$input eq $net} {
                    continue
                }
                lassign [eco_support $input] input_record input_registers
                if {$input_record < 0 || ($record ne "" && $record != $input_record)} {
                    set record -1
                    break
                }
                set record $input_record
                set registers [lsort -unique [concat $registers $input_registers]]
            }
            if {$record ne "" && $record >= 0} {
                set result [list $record $registers]
            }
        }
    }
    dict set support $net $result
    return $result
}

# The added logic of each record: every gate whose fan-in lies within the
# record's index and cull registers and spans two of them, with the
# inverters that feed such gates. Buffers are passed through.
set region {}
dict for {cell entry} $cells {
    lassign $entry master pins
    if {[$master isSequential] || [eco_is_buffer $cell]} {
        continue
    }
    lassign [eco_support [lindex [eco_output $cell] 1]] record registers
    if {$record >= 0 && [llength $registers] >= 2} {
        dict lappend region $record $cell
    }
}
for {set record 0} {$record < $records} {incr record} {
    if {![dict exists $region $record]} {
        error "no equal-index logic for record $record in $::env(ECO_NETLIST)"
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach cell [dict get $region $record] {
            dict for {pin net} [lindex [dict get $cells $cell] 1] {
                set net [eco_source $net]
                if {![dict exists $driver $net]} {
                    continue
                }
                lassign [dict get $driver $net] input
                if {[lsearch -exact [dict get $region $record] $input] < 0
                    && ![[lindex [dict get $cells $input] 0] isSequential]} {
                    dict lappend region $record $input
                    set grown 1
                }
            }
        }
    }
}

# Nets of the added logic read outside it
set frontier {}
for {set record 0} {$record < $records} {incr record} {
    set members [dict get $region $record]
    foreach cell $members {
        set net [lindex [eco_output $cell] 1]
        foreach reader [dict get $readers $net] {
            if {[lsearch -exact $members $reader] < 0} {
                dict lappend frontier $record $net
                break
            }
        }
    }
    puts "record $record: [llength $members] cells, read outside at [dict get $frontier $record]"
}

# Register values for 96 cases, one bit of a word each. In the first 24, two
# indices differ in one bit alone, so that a net that compares part of a pair
# shows which bits it holds. The rest are random records, each pair of
# indices equal, all three equal and none equal, some with the cull bit set.
set pairs {{0 1} {1 2} {0 2}}
set cases 96
set mask [expr {(1 << $cases) - 1}]
expr {srand(29)}
proc eco_random_index {} {
    return [expr {int(rand() * 256)}]
}
set state {}
for {set record 0} {$record < $records} {incr record} {
    set words [lrepeat 25 0]
    for {set case 0} {$case < $cases} {incr case} {
        set index [list [eco_random_index] [eco_random_index] [eco_random_index]]
        set cull [expr {$case >= 24 && $case % 5 == 0}]
        if {$case < 24} {
            lassign [lindex $pairs [expr {$case / 8}]] x y
            set other [expr {3 - $x - $y}]
            lset index $y [expr {[lindex $index $x] ^ (1 << ($case % 8))}]
            while {[lindex $index $other] in [list [lindex $index $x] [lindex $index $y]]} {
                lset index $other [eco_random_index]
            }
        } else {
            switch [expr {$case % 6}] {
                1 { lset index 1 [lindex $index 0] }
                2 { lset index 2 [lindex $index 1] }
                3 { lset index 2 [lindex $index 0] }
                4 { set index [lrepeat 3 [lindex $index 0]] }
                5 { set index {17 34 68} }
            }
        }
        for {set bit 0} {$bit < 25} {incr bit} {
            if {$bit == 24} {
                set value $cull
            } else {
                set value [expr {([lindex $index [expr {$bit / 8}]] >> ($bit % 8)) & 1}]
            }
            lset words $bit [expr {[lindex $words $bit] | ($value << $case)}]
        }
    }
    for {set bit 0} {$bit < 25} {incr bit} {
        dict set state "\\record_data\[[expr {29 * $record + $bit}]\]\$_DFFE_PP_" [lindex $words $bit]
    }
}

# Value of a net of the resynthesized netlist over the cases
set values {}
proc eco_value {net} {
    global values driver cells state mask
    if {[dict exists $values $net]} {
        return [dict get $values $net]
    }
    lassign [dict get $driver $net] cell output
    lassign [dict get $cells $cell] master pins
    if {[$master isSequential]} {
        set result [dict get $state $cell]
        if {$output eq "QN"} {
            set result [expr {~$result & $mask}]
        }
    } else {
        dict for {pin input} $pins {
            if {$pin ne $output} {
                set value($pin) [eco_value $input]
            }
        }
        set result [expr "([eco_function $master $output]) & $mask"]
    }
    dict set values $net $result
    return $result
}

proc eco_word {record bit} {
    global state
    return [dict get $state "\\record_data\[[expr {29 * $record + $bit}]\]\$_DFFE_PP_"]
}

# Each net read outside the added logic must be one of two kinds. A whole
# net is the OR of some of the cull bit and the three equalities, or its
# inverse. A part net compares some bits of one pair of indices: the OR of
# their differences (differ), or its inverse (equal). The record is kept
# when the whole nets of the first kind are low, those of the second high,
# every pair that no whole net covers differs in the bits of its part nets,
# and the cull bit is low where no net carries it.
set terms {cull "i0 = i1" "i1 = i2" "i0 = i2"}
set joins {}
set equalities {}
for {set record 0} {$record < $records} {incr record} {
    set term_values [list [eco_word $record 24]]
    set differences {}
    foreach pair $pairs {
        lassign $pair x y
        set bits {}
        set any 0
        for {set bit 0} {$bit < 8} {incr bit} {
            set difference [expr {[eco_word $record [expr {8 * $x + $bit}]] ^ [eco_word $record [expr {8 * $y + $bit}]]}]
            lappend bits $difference
            set any [expr {$any | $difference}]
        }
        lappend differences $bits
        lappend term_values [expr {~$any & $mask}]
    }
    set expected [expr {~[tcl::mathop::| {*}$term_values] & $mask}]
    lappend equalities [tcl::mathop::| {*}[lrange $term_values 1 end]]

    set covered 0
    set wholes {}
    set parts {}
    foreach net [dict get $frontier $record] {
        set value [eco_value $net]
        set kind ""
        for {set subset 1} {$subset < 16 && $kind eq ""} {incr subset} {
            set any 0
            for {set term 0} {$term < 4} {incr term} {
                if {$subset >> $term & 1} {
                    set any [expr {$any | [lindex $term_values $term]}]
                }
            }
            if {$value == $any} {
                set kind drop
            } elseif {$value == (~$any & $mask)} {
                set kind keep
            }
        }
        if {$kind ne ""} {
            incr subset -1
            set covered [expr {$covered | $subset}]
            lappend wholes $kind $net
            set names {}
            for {set term 0} {$term < 4} {incr term} {
                if {$subset >> $term & 1} {
                    lappend names [lindex $terms $term]
                }
            }
            puts "record $record: $net is $kind, [join $names { or }]"
            continue
        }
        for {set pair 0} {$pair < 3 && $kind eq ""} {incr pair} {
            foreach polarity {differ equal} {
                set probe [expr {$polarity eq "differ" ? $value : ~$value & $mask}]
                set bits {}
                set any 0
                for {set bit 0} {$bit < 8} {incr bit} {
                    if {$probe >> (8 * $pair + $bit) & 1} {
                        lappend bits $bit
                        set any [expr {$any | [lindex $differences $pair $bit]}]
                    }
                }
                if {[llength $bits] && $probe == $any} {
                    set kind $polarity
                    dict lappend parts $pair [list $polarity $net $bits]
                    puts "record $record: $net is $polarity, bits [join $bits {, }] of [lindex $terms [expr {$pair + 1}]]"
                    break
                }
            }
        }
        if {$kind eq ""} {
            error "record $record: $net is neither an OR of [join $terms {, }] nor a compare of part of a pair, nor an inverse of either"
        }
    }

    set result [expr {$covered & 1 ? $mask : ~[lindex $term_values 0] & $mask}]
    foreach {kind net} $wholes {
        set value [eco_value $net]
        set result [expr {$result & ($kind eq "keep" ? $value : ~$value & $mask)}]
    }
    set split {}
    for {set pair 0} {$pair < 3} {incr pair} {
        if {$covered >> ($pair + 1) & 1} {
            continue
        }
        set bits {}
        set any 0
        set pair_parts {}
        if {[dict exists $parts $pair]} {
            set pair_parts [dict get $parts $pair]
        }
        foreach part $pair_parts {
            lassign $part polarity net part_bits
            lappend bits {*}$part_bits
            set value [eco_value $net]
            set any [expr {$any | ($polarity eq "differ" ? $value : ~$value & $mask)}]
        }
        if {[llength [lsort -unique $bits]] != 8} {
            error "record $record: the nets read outside the added logic miss part of [lindex $terms [expr {$pair + 1}]]"
        }
        set result [expr {$result & $any}]
        dict set split $pair $pair_parts
    }
    if {$result != $expected} {
        error "record $record: the joined nets do not give the kept record in every case"
    }
    dict set joins $record [list [expr {!($covered & 1)}] $wholes $split]
}

# Database side: registers go by their names, the new gates and nets take
# names of their own under u_unpack
proc eco_register {name} {
    global block prefix
    set plain [string trim [string trimleft $name \\]]
    set inst [$block findInst $prefix[string map {[ \\[ ] \\]} $plain]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        error "no register $prefix$plain in the database"
    }
    return $inst
}

proc eco_register_net {name pin} {
    set net [[[eco_register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "register $name has no net on $pin"
    }
    return $net
}

proc eco_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Spare cells by master and by function, for gates whose master has a spare
# of the same Liberty function and pins
proc eco_signature {master} {
    set signature {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set pin [$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend signature $pin [eco_function $master $pin]
            } else {
                lappend signature $pin
            }
        }
    }
    return [lsort $signature]
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
        dict lappend spares [eco_signature [$inst getMaster]] $inst
    }
}
set spare_count [llength [concat {*}[dict values $spares]]]

proc eco_take_spare {master x y} {
    global spares
    set signature [eco_signature $master]
    if {![dict exists $spares $signature]} {
        return NULL
    }
    set best NULL
    set best_distance 0
    foreach inst [dict get $spares $signature] {
        lassign [eco_centre [list $inst]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {[$inst getMaster] eq $master} {
            set distance [expr {$distance - (1 << 40)}]
        }
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $signature [lsearch -all -inline -not -exact [dict get $spares $signature] $best]
    return $best
}

set changed {}
set added {}
set used_spares {}

# New nets take the names of the patch (u_unpack/equal_0_0) and new cells
# the same with an eco_ prefix (u_unpack/eco_equal_0_0). A cell and a net of
# one name pass the database but not Yosys, which reads them from one
# namespace, nor the SPEF reader, which takes a net's node for a cell's pin.
proc eco_name_free {name} {
    global block
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "$name is already a cell or net of the database"
    }
    return $name
}

proc eco_net {name} {
    global block
    return [odb::dbNet_create $block [eco_name_free $name]]
}

# A gate of the patch: a spare of that function where one is left, a new cell
# otherwise, placed at the middle of its inputs
proc eco_gate {master name inputs output x y} {
    global block changed added used_spares prefix
    set inst [eco_take_spare $master $x $y]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch $held
                dict set changed [$net getName] 1
            }
        }
        lappend used_spares [list [$inst getName] [$master getName] $name]
    } else {
        set cell_name [eco_name_free ${prefix}eco_[string range $name [string length $prefix] end]]
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        dict set changed [$net getName] 1
    }
    dict for {pin net} $output {
        [$inst findITerm $pin] connect $net
        dict set changed [$net getName] 1
    }
    return $inst
}

# A record register's output reaches the copied gates through a buffer of
# its own, placed at the register, so that the register's net gains one near
# pin rather than wires to the new gates. On release_7 the routed net of
# record_data[75] grew from 4.0 to 21.4 fF with two new gates on it: 205.6 ps
# from the register's clock to its output and 370.3 ps of slew at a new
# gate's pin, on the worst path of the change (-29.2 ps).
set taps {}
proc eco_register_tap {name pin} {
    global taps block added changed prefix db
    set key [list $name $pin]
    if {[dict exists $taps $key]} {
        return [dict get $taps $key]
    }
    set register [eco_register $name]
    set net [eco_register_net $name $pin]
    set index [dict size $taps]
    set output [eco_net ${prefix}tap_$index]
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] \
        [eco_name_free ${prefix}eco_tap_$index]]
    lassign [eco_centre [list $register]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    dict set changed [$net getName] 1
    dict set changed [$output getName] 1
    dict set taps $key $output
    return $output
}

# Copy each record's added logic, inputs first
set database_net {}
set placed_at {}
for {set record 0} {$record < $records} {incr record} {
    set pending [dict get $region $record]
    set count 0
    while {[llength $pending]} {
        set waiting {}
        foreach cell $pending {
            lassign [dict get $cells $cell] master pins
            lassign [eco_output $cell] output_pin output_net
            set inputs {}
            set near {}
            set ready 1
            dict for {pin net} $pins {
                if {$pin eq $output_pin} {
                    continue
                }
                set source [eco_source $net]
                lassign [dict get $driver $source] source_cell source_pin
                if {[dict exists $database_net $source]} {
                    dict set inputs $pin [dict get $database_net $source]
                    lappend near [dict get $placed_at $source]
                } elseif {[[lindex [dict get $cells $source_cell] 0] isSequential]} {
                    dict set inputs $pin [eco_register_tap $source_cell $source_pin]
                    lappend near [eco_register $source_cell]
                } else {
                    set ready 0
                }
            }
            if {!$ready} {
                lappend waiting $cell
                continue
            }
            set name "${prefix}equal_${record}_$count"
            incr count
            set net [eco_net $name]
            lassign [eco_centre $near] x y
            set inst [eco_gate $master $name $inputs [dict create $output_pin $net] $x $y]
            dict set database_net $output_net $net
            dict set placed_at $output_net $inst
        }
        if {[llength $waiting] == [llength $pending]} {
            error "record $record: the added logic has a loop or an input from outside"
        }
        set pending $waiting
    }
}

# The record registers that feed the copied logic take their SLVT twin,
# which keeps the footprint and the pins, so that their wires stay: their
# clock-to-output time starts every path of the change, and no step after
# the route swaps a register. On a copy of release_11's partition the
# change's worst path went from -74.7 to -52.8 ps before the repair.
set register_swaps {}
dict for {key output} $taps {
    set register [eco_register [lindex $key 0]]
    set master [$register getMaster]
    if {[regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL faster] && [$db findMaster $faster] ne "NULL"} {
        $register swapMaster [$db findMaster $faster]
        lappend register_swaps [list [$register getName] [$master getName] $faster]
    }
}
puts "[llength $register_swaps] record registers swapped to SLVT"

# Registers and ports reached from a cell through logic, or "more" past the
# limit
proc eco_endpoints {inst limit} {
    set seen [dict create $inst 1]
    set queue [list $inst]
    set ends {}
    while {[llength $queue]} {
        if {[dict size $seen] > $limit} {
            lappend ends more
            break
        }
        set queue [lassign $queue cell]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                lappend ends port
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set next [$sink getInst]
                if {[[$next getMaster] isSequential] || [[$next getMaster] getType] eq "BLOCK"} {
                    lappend ends "[$next getName]/[[$sink getMTerm] getName]"
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return [lsort -unique $ends]
}

# Join each record's nets into its kept signal, which takes the place of the
# cull register's output at every pin that reads it for the cull stage. The
# register's own hold path and the scan chain keep the register.
set and_masters {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1}
set or_masters {2 OR2x2 3 OR3x1 4 OR4x1 5 OR5x1}
set suffix _ASAP7_75t_L

# The database's copy of a net of the added logic, through an inverter when
# asked, and the cell that drives it
set inverters 0
proc eco_copied_net {net invert name} {
    global database_net placed_at db suffix inverters block
    set net_db [dict get $database_net $net]
    set driver_inst [dict get $placed_at $net]
    if {$invert} {
        set name ${name}_$inverters
        incr inverters
        set inverted [eco_net $name]
        lassign [eco_centre [list $driver_inst]] x y
        set driver_inst [eco_gate [$db findMaster INVx1$suffix] $name [dict create A $net_db] [dict create Y $inverted] $x $y]
        set net_db $inverted
    }
    return [list $net_db $driver_inst]
}

set rewired 0
for {set record 0} {$record < $records} {incr record} {
    set register [eco_register "\\record_data\[[expr {29 * $record + 24}]\]\$_DFFE_PP_"]
    set cull_net [[$register findITerm QN] getNet]

    # A gate that feeds both the register's own hold path and the cull stage
    # would need to be split, so it stops the script.
    set cull_readers {}
    foreach iterm [$cull_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isSequential]} {
            if {$inst eq $register || $pin in {SI SE}} {
                continue
            }
        } else {
            set own 0
            set other 0
            foreach end [eco_endpoints $inst 200] {
                if {$end eq "[$register getName]/D" || [string match */SI $end]} {
                    incr own
                } else {
                    incr other
                }
            }
            if {$own && $other} {
                error "record $record: [$inst getName] feeds the hold path of [$register getName] and the cull stage"
            }
            if {$own} {
                continue
            }
        }
        lappend cull_readers $iterm
    }
    if {![llength $cull_readers]} {
        error "record $record: no pin reads [$cull_net getName] for the cull stage"
    }

    lassign [dict get $joins $record] with_cull wholes split
    set nets {}
    set near [list $register]
    if {$with_cull} {
        lappend nets $cull_net
    }
    foreach {kind net} $wholes {
        lassign [eco_copied_net $net [expr {$kind eq "drop"}] ${prefix}keep_${record}_invert] net_db driver_inst
        lappend nets $net_db
        lappend near $driver_inst
    }
    dict for {pair pair_parts} $split {
        set differ_nets {}
        set differ_near {}
        foreach part $pair_parts {
            lassign $part polarity net
            lassign [eco_copied_net $net [expr {$polarity eq "equal"}] ${prefix}keep_${record}_invert] net_db driver_inst
            lappend differ_nets $net_db
            lappend differ_near $driver_inst
        }
        if {![dict exists $or_masters [llength $differ_nets]]} {
            error "record $record: [llength $differ_nets] parts of one pair to join"
        }
        set name "${prefix}keep_${record}_differ_$pair"
        set differ_net [eco_net $name]
        set pins {}
        foreach pin {A B C D E} net $differ_nets {
            if {$net ne ""} {
                dict set pins $pin $net
            }
        }
        lassign [eco_centre $differ_near] x y
        lappend near [eco_gate [$db findMaster [dict get $or_masters [llength $differ_nets]]$suffix] $name $pins \
            [dict create Y $differ_net] $x $y]
        lappend nets $differ_net
    }
    foreach iterm $cull_readers {
        lappend near [$iterm getInst]
    }
    set keep_net [lindex $nets 0]
    if {[llength $nets] > 1} {
        if {![dict exists $and_masters [llength $nets]]} {
            error "record $record: [llength $nets] nets to join"
        }
        set name "${prefix}keep_$record"
        set keep_net [eco_net $name]
        set pins {}
        foreach pin {A B C D E} net $nets {
            if {$net ne ""} {
                dict set pins $pin $net
            }
        }
        lassign [eco_centre $near] x y
        eco_gate [$db findMaster [dict get $and_masters [llength $nets]]$suffix] $name $pins [dict create Y $keep_net] $x $y
    }
    foreach iterm $cull_readers {
        $iterm disconnect
        $iterm connect $keep_net
        incr rewired
    }
    dict set changed [$cull_net getName] 1
    dict set changed [$keep_net getName] 1
    puts "record $record: [llength $cull_readers] pins moved from [$cull_net getName] to [$keep_net getName]"
}
puts "added [llength $added] cells ([dict size $taps] buffers at record registers), used [llength $used_spares] of $spare_count spares, moved $rewired pins"

# The copied logic is simulated again in the database, from the record
# registers to each kept signal, over the same cases.
set database_values {}
proc eco_database_value {net} {
    global database_values state mask prefix
    if {[dict exists $database_values [$net getName]]} {
        return [dict get $database_values [$net getName]]
    }
    set source NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        }
    }
    if {$source eq "NULL"} {
        error "[$net getName] has no driver in the database"
    }
    set inst [$source getInst]
    set output [[$source getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ ""} [string range [$inst getName] [string length $prefix] end]]
        set key "\\$name"
        if {![dict exists $state $key]} {
            error "[$net getName] comes from [$inst getName], which is not a record register"
        }
        set result [expr {$output eq "QN" ? ~[dict get $state $key] & $mask : [dict get $state $key]}]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set value([[$iterm getMTerm] getName]) [eco_database_value [$iterm getNet]]
            }
        }
        set result [expr "([eco_function [$inst getMaster] $output]) & $mask"]
    }
    dict set database_values [$net getName] $result
    return $result
}
proc eco_check_kept {stage} {
    global database_values records equalities mask block prefix cases
    set database_values {}
    for {set record 0} {$record < $records} {incr record} {
        set expected [expr {~([eco_word $record 24] | [lindex $equalities $record]) & $mask}]
        if {[eco_database_value [$block findNet ${prefix}keep_$record]] != $expected} {
            error "record $record: the kept signal in the database is wrong in some case $stage"
        }
    }
    puts "the kept signal of every record is right in the database in all $cases cases $stage"
}
eco_check_kept "after the copy"

# Gates left without a reader by the change go, with whatever fed only them.
# Spares and their tie cells stay.
set removed {}
set candidates [dict keys $changed]
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$loads || $source eq "NULL" || [string match spare_* [$source getName]]
            || [[$source getMaster] isSequential] || [[$source getMaster] getType] ne "CORE"} {
            continue
        }
        foreach iterm [$source getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend next [$input getName]
                dict set changed [$input getName] 1
            }
        }
        lappend removed [list [$source getName] [[$source getMaster] getName]]
        odb::dbInst_destroy $source
        odb::dbNet_destroy $net
        dict unset changed $name
    }
    set candidates [lsort -unique $next]
}
puts "removed [llength $removed] gates without a reader"

# Room for the new cells: every fill cell comes out, so that they are
# legalized and routed as the flow placed and routed the frozen cells, before
# its fill. Every other cell is locked while the new ones are legalized, then
# placed again.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "took out $fill fill cells"

# Only the cells in move are placed again, every other one is locked. Returns
# the farthest that a cell moved.
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
proc eco_legalize {move} {
    global block
    set targets {}
    foreach inst $move {
        dict set targets [$inst getName] [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set farthest 0
    foreach inst $move {
        lassign [dict get $targets [$inst getName]] x y
        lassign [$inst getLocation] placed_x placed_y
        set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    check_placement -verbose
    return $farthest
}
puts [format "legalized %d new cells, %.2f um at most from their targets" [llength $added] \
    [expr {double([eco_legalize $added]) / $dbu}]]

# Timing of the change before the route. Every net that kept its pins keeps
# its sign-off parasitics, and the changed and new nets get placement
# estimates. Both are read into the same parasitics of each corner, since a
# second read_spef -corner replaces the first.
proc eco_parasitics {} {
    global changed
    set list $::env(RESULTS_DIR)/eco_changed_nets.txt
    set file [open $list w]
    foreach name [dict keys $changed] {
        puts $file [string map {\\ ""} $name]
    }
    close $file
    set estimate $::env(RESULTS_DIR)/eco_estimate.spef
    estimate_parasitics -placement -spef_file $estimate
    eco_read_signoff $list
    foreach corner {slow fast} {
        set all [file rootname $estimate]_$corner.spef
        set changed_only [file rootname $estimate]_changed_$corner.spef
        eco_spef_subset $all $list 1 $changed_only
        read_spef -name $corner -corner $corner $changed_only
    }
}
eco_parasitics
eco_slack change
eco_record_paths change

# Repair of the changed paths: the new cells and spares, and the gates from
# the kept signals to the next registers, which may be resized, swapped to a
# faster threshold voltage or have their inputs swapped. Every other cell,
# and every net that none of these gates is on, is held with dont_touch. No
# buffer is inserted or removed for setup, because the frozen nets have no
# global route to rebuild a buffer tree from (RSZ-0074).
set movable {}
foreach inst $added {
    dict set movable [$inst getName] 1
}
foreach spare $used_spares {
    dict set movable [lindex $spare 0] 1
}
set queue {}
for {set record 0} {$record < $records} {incr record} {
    foreach iterm [[$block findNet ${prefix}keep_$record] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend queue [$iterm getInst]
        }
    }
}
set cone 0
while {[llength $queue]} {
    set queue [lassign $queue inst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    if {![dict exists $movable [$inst getName]]} {
        incr cone
    }
    dict set movable [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal] && ![dict exists $movable [[$sink getInst] getName]]} {
                    lappend queue [$sink getInst]
                }
            }
        }
    }
}
set free_nets $changed
set connections {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
                dict set free_nets [$net getName] 1
            }
        }
        dict set connections [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
}
set existing {}
set held {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {![dict exists $movable [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "repair of [dict size $movable] cells ($cone on the paths from the kept signals) and [dict size $free_nets] nets"

# The margin covers the gap between the placement estimates of the changed
# nets and their extracted wires, 27 ps on the worst path of eco_part_1. The
# hold margin is the flow's.
set setup_margin 25
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Hold repair stopped once on a register output in unpack that it could not
# buffer (RSZ-3009). Its error is printed and the script goes on, so that the
# slack reports below show what is left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
    puts "hold repair stopped: $message"
}
foreach object $held {
    $object setDoNotTouch 0
}

# What the repair did: new buffers, resized cells and swapped pins. A swap
# to another threshold voltage keeps the footprint and the pins, so its
# wires stay. A frozen cell must keep its place, so one that the repair made
# larger goes back to its own size, at the faster threshold voltage where
# there is one. Only new cells are placed again.
proc eco_same_footprint {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set box [$mterm getBBox]
        set other_box [$other getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            ne [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            return 0
        }
    }
    return 1
}
set new_cells {}
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
set resized {}
set move {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
        lappend added $inst
        lappend move $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
        continue
    }
    if {![dict exists $connections $name]} {
        continue
    }
    lassign [dict get $connections $name] master_name pins
    set original [$db findMaster $master_name]
    set master [$inst getMaster]
    if {$master ne $original && ![dict exists $new_cells $name] && ![eco_same_footprint $original $master]} {
        set master $original
        if {[regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL faster] && [$db findMaster $faster] ne "NULL"} {
            set master [$db findMaster $faster]
        }
        $inst swapMaster $master
    }
    set now {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend now [[$iterm getMTerm] getName] [$net getName]
        }
    }
    if {$master ne $original} {
        lappend resized [list $name $master_name [$master getName]]
    }
    if {![eco_same_footprint $original $master]} {
        lappend move $inst
    }
    if {$now ne $pins || ![eco_same_footprint $original $master]} {
        foreach {pin net} [concat $pins $now] {
            dict set changed $net 1
        }
    }
}
puts "repair: [llength $resized] cells resized, [llength $move] cells to place again,\
    [llength [dict keys $changed]] nets to route again"
puts [format "legalized %d cells, %.2f um at most from their targets" [llength $move] \
    [expr {double([eco_legalize $move]) / $dbu}]]
eco_check_kept "after the repair"
eco_parasitics
eco_slack repaired
eco_record_paths repaired

# The cells of the clock networks: every buffer, inverter and clock gate
# from a clock's source port to the registers' and macros' clock pins. No
# step after the route swaps one of them, since that moves the clock of
# every register below it (on a copy of release_10's partition the frozen
# gates' loop swapped eight, among them clkbuf_0_clk_core_regs, through a
# register's path to itself, and hold went to +0.1 ps).
proc eco_clock_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $cells [$inst getName]] || [$master getType] ne "CORE"
                || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {![dict size $cells]} {
        error "no clock network cell found from the clocks' sources"
    }
    return $cells
}
set clock_cells [eco_clock_cells]
puts "[dict size $clock_cells] cells on the clock networks, held at their masters after the route"

# Wires of the changed nets only, then their global and detailed routes
set unrouted 0
dict for {name value} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "removed the wires of $unrouted nets, [dict size $changed] nets changed or added"

# Cells whose pins the router found no access to in an earlier try (DRT-1231,
# eco.mk) lose the wires of all their nets as well
set unroute_file $::env(RESULTS_DIR)/eco_unroute.txt
if {[file exists $unroute_file]} {
    set channel [open $unroute_file]
    set cells [split [string trim [read $channel]] \n]
    close $channel
    foreach cell $cells {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $cell]]
        }
        if {$inst eq "NULL"} {
            error "$cell from $unroute_file is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
        }
    }
    puts "removed the wires of every net of [llength $cells] cells without pin access in an earlier try"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The global route's guides of the nets to route against their pins'
# half-perimeter: a guide far longer than that is a detour that the
# detailed route follows.
proc eco_guide_report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set guided 0.0
    set spanned 0.0
    set rows {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set length 0.0
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {$length + double(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / $dbu}]
        }
        set guided [expr {$guided + $length}]
        set spanned [expr {$spanned + $span}]
        lappend rows [list [expr {$length - $span}] [$net getName] $span $length]
    }
    puts [format "global route: %d nets to route, guides %.1f um against %.1f um of half-perimeter" \
        [llength $rows] $guided $spanned]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
        puts [format "  %s: half-perimeter %.1f um, guides %.1f um" [lindex $row 1] [lindex $row 2] [lindex $row 3]]
    }
}
eco_guide_report

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
set route_start [clock seconds]
detailed_route {*}$route_args
set repairs 0
while {[check_antennas] > $antennas_before && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr repairs
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
puts [format "detailed routing took %.1f minutes, %d antenna rounds" \
    [expr {([clock seconds] - $route_start) / 60.0}] $repairs]
if {![design_is_routed]} {
    error "Design has unrouted nets."
}

# Fill and power connections. The fill placer names each cell by its row and
# site and fills every gap from the left, so the gaps that the change left
# alone get back the same cells under the same names. Fill must not be put
# back by hand first, since the placer does not see it and fills over it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb

# Timing after the change, on the flow's extraction, one for both corners.
# It runs in a second process, because the parasitics that it leaves in the
# database would be written with it. The paths from the record registers are
# those that the new logic lengthens.
proc eco_extract {} {
    set spef $::env(RESULTS_DIR)/eco_part.spef
    set script $::env(OBJECTS_DIR)/eco_extract.tcl
    set file [open $script w]
    puts $file "read_db $::env(RESULTS_DIR)/5_route.odb"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script \
        > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $::env(PART_SDC)
}
eco_extract
eco_slack after
eco_record_paths after

# Nets with a pin over 300 ps of slew at SS. The route of the change also
# lays again frozen nets that pass through its region, some with detours: on
# eco_tap_1 a frozen net of four readers beside the new cells in unpack came
# out five times longer, and two of its pins read 400.6 and 379.7 ps. Such a
# net's wires are taken up and the net routed again on its own.
set slew_threshold 300
proc eco_slew_nets {threshold} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $threshold} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    return [dict keys $nets]
}
set detoured [eco_slew_nets $slew_threshold]
puts "slew after the route: [llength $detoured] nets with a pin over $slew_threshold ps at SS"
if {[llength $detoured]} {
    global_route -start_incremental
    set taken 0
    foreach name $detoured {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "Design has unrouted nets."
    }
    write_db $::env(RESULTS_DIR)/5_route.odb
    eco_extract
    puts "routed $taken nets again; [llength [eco_slew_nets $slew_threshold]] nets left with a pin over $slew_threshold ps"
    eco_slack rerouted
}

# The cells on each path of a list of path ends, from its start (or from its
# end, with reverse 1), read before any cell changes: a master swap and the
# timing update after it free the path ends, and reading one afterwards
# crashed OpenROAD in release_10 (signal 11 after the first loop's 538
# swaps, in the frozen gates' loop, whose hold check updates timing).
#
# Only the data path's cells count: a path with propagated clocks begins
# with its launch clock's tree, whose buffers are no gates of the path, and
# a swap there would move every register's clock below it. So the cells up
# to the launching register or macro are left out. On a copy of release_10's
# build the late ECO gave the same result with and without this (504 and 8
# swaps, setup -5.6 ps at SS).
proc eco_path_insts {ends reverse} {
    set paths {}
    foreach end $ends {
        set insts {}
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            lappend insts [sta::sta_to_db_inst [$pin instance]]
        }
        # The launching register or macro (a clock gate of the tree is
        # neither): the first one, which may be the path's end as well on a
        # register's path to itself. On a path from a port the first is the
        # end, at the last place, and nothing is left out.
        set last [llength $insts]
        for {set index 0} {$index < $last} {incr index} {
            set master [[lindex $insts $index] getMaster]
            if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} {
                break
            }
        }
        if {$index < $last - 1} {
            while {$index < $last - 1 && [lindex $insts [expr {$index + 1}]] eq [lindex $insts $index]} {
                incr index
            }
            set insts [lrange $insts $index+1 end]
        }
        if {$reverse} {
            set insts [lreverse $insts]
        }
        lappend paths $insts
    }
    return $paths
}

# A gate of the changed paths that still misses at SS takes the SLVT twin
# of its master. The footprint and pins are the same, so the wires and the
# parasitics stay.
set route_margin 5
set swapped {}
for {set round 0} {$round < 20} {incr round} {
    set count 0
    foreach path [eco_path_insts [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $route_margin] 0] {
        foreach inst $path {
            set master [$inst getMaster]
            if {![dict exists $movable [$inst getName]] || [$master isSequential]
                || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL faster]
                || [$db findMaster $faster] eq "NULL"} {
                continue
            }
            $inst swapMaster [$db findMaster $faster]
            lappend swapped [list [$inst getName] [$master getName] $faster]
            incr count
        }
    }
    if {!$count} {
        break
    }
}
puts "[llength $swapped] cells swapped to SLVT after the route"

proc eco_worst_hold {} {
    return [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                      [sta::worst_slack_scene [sta::find_scene fast] min])}]
}

# A path that still misses at SS then lets the frozen gates on it take their
# SLVT twins as well, which keep their footprint, pins and wires, one at a
# time from its end, each going back where it costs hold at either corner:
# on release_8 the changed cells alone left -2.5 ps (284 swaps).
set frozen_swapped {}
set hold_floor [expr {min(0.0, [eco_worst_hold])}]
for {set round 0} {$round < 20} {incr round} {
    set count 0
    foreach path [eco_path_insts [sta::find_timing_paths -path_delay max -corner slow -group_path_count 20 \
            -endpoint_path_count 1 -slack_max 0] 1] {
        foreach inst $path {
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $clock_cells [$inst getName]]
                || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL faster]
                || [$db findMaster $faster] eq "NULL"} {
                continue
            }
            $inst swapMaster [$db findMaster $faster]
            if {[eco_worst_hold] < $hold_floor} {
                $inst swapMaster $master
                continue
            }
            lappend frozen_swapped [list [$inst getName] [$master getName] $faster]
            incr count
            break
        }
    }
    if {!$count} {
        break
    }
}
puts "[llength $frozen_swapped] more cells on paths that still missed swapped to SLVT"
set swapped [concat $swapped $frozen_swapped]

# The driver of each net still with a pin over 300 ps at SS takes its SLVT
# twin, which keeps its footprint and pins, and goes back where that costs
# hold at either corner (eco_tap_2: 400.6 ps to 377.1 ps on the detoured net
# above, before it was routed again).
set slow_drivers {}
set slew_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $slew_threshold} {
        continue
    }
    incr slew_pins
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set hold_before [eco_worst_hold]
set slew_swapped {}
set slew_kept 0
foreach name [dict keys $slow_drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [dict exists $clock_cells $name]
        || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL faster]
        || [$db findMaster $faster] eq "NULL"} {
        incr slew_kept
        continue
    }
    $inst swapMaster [$db findMaster $faster]
    if {[eco_worst_hold] < min(0.0, $hold_before)} {
        $inst swapMaster $master
        incr slew_kept
        continue
    }
    lappend slew_swapped [list $name [$master getName] $faster]
}
puts "slew after the route: $slew_pins pins over $slew_threshold ps at SS on [dict size $slow_drivers] nets;\
    [llength $slew_swapped] drivers swapped to SLVT, $slew_kept left as they were"
set swapped [concat $swapped $slew_swapped]
if {[llength $swapped]} {
    eco_slack swapped
    eco_record_paths swapped
    write_db $::env(RESULTS_DIR)/5_route.odb
}

# The change as a list: new cells, spares put to use, removed gates
set file [open $::env(REPORTS_DIR)/eco_part.txt w]
foreach inst $added {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach spare $used_spares {
    puts $file "spare [join $spare { }]"
}
foreach gate $removed {
    puts $file "removed [join $gate { }]"
}
foreach cell $resized {
    puts $file "resized [join $cell { }]"
}
foreach cell [concat $register_swaps $swapped] {
    puts $file "swapped [join $cell { }]"
}
close $file
