# Macro placement of the partition, following its data flow from the link
# on the north edge to the slot registers on the spine (south) edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Sizes in um. The channel between the two macros of a pair holds the
# bank's address and read registers. The slot band along the south edge holds
# the slot registers and the output gating under the pair_ pins. The halo is
# the flow's, the same on every side.
set channel 6.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set slot_band 12.96

# Lower left corners go on the site grid in x. In y they go on the row grid
# and the M4 track grid together (2.16 um = 8 rows = 45 tracks, counted from
# the core's edge at 2.16 um), so the macro pins, 0.048 um apart, land on
# tracks.
set site [[lindex [$block getRows] 0] getSite]
set site_x [expr {double([$site getWidth]) / $dbu}]
set grid_y 2.16

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    if {$direction eq "down"} {
        set steps [expr {floor($steps + 1e-6)}]
    } else {
        set steps [expr {round($steps)}]
    }
    return [expr {$origin + $steps * $step}]
}

# Place one macro with its lower left corner at x y, fixed, with a hard
# placement blockage of the halo around it as its keep-out.
proc place_fixed {inst x y orient halo} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block \
        [expr {round(($x - $halo) * $dbu)}] [expr {round(($y - $halo) * $dbu)}] \
        [expr {round(($x + $width + $halo) * $dbu)}] [expr {round(($y + $height + $halo) * $dbu)}]
    puts [format "macro %-45s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Both macros of a pair: the west one mirrored (pins east), the east one at
# R0 (pins west), around a channel centred on centre_x. The corners snap to
# the site grid that starts at origin.
proc place_pair {west east centre_x y channel halo origin site_x} {
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set west_x [snap [expr {$centre_x - $channel / 2.0 - $width}] $origin $site_x down]
    set east_x [snap [expr {$west_x + $width + $channel}] $origin $site_x down]
    place_fixed $west $west_x $y MY $halo
    place_fixed $east $east_x $y R0 $halo
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The north row holds bank pairs 0 and 1, the primitive store pair in the
# middle, flush with the north edge, then bank pairs 2 and 3; the south row
# holds bank pairs 4 to 7 above the slot band. The crossbar band lies between
# the rows. Putting the primitive store in the north row rather than above it
# keeps the partition wide and low, which the block's 2.2:1 outline needs.
set primitive [instances_of fakeregfile_128x64]
if {[llength $primitive] != 2} {
    utl::error FLW 801 "expected 2 primitive store macros, found [llength $primitive]"
}
set primitive_height [expr {double([[[lindex $primitive 0] getMaster] getHeight]) / $dbu}]
set primitive_y [snap [expr {$core_y1 - $primitive_height}] $core_y0 $grid_y down]

# Vertex banks by the number in the instance name; the two macros of a bank
# share it
set banks {}
foreach inst [instances_of fakeregfile_64x64] {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
        utl::error FLW 802 "no bank number in [$inst getName]"
    }
    dict lappend banks $bank $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 803 "expected 8 vertex banks, found [dict size $banks]"
}
dict for {bank pair} $banks {
    if {[llength $pair] != 2} {
        utl::error FLW 805 "bank $bank has [llength $pair] macros"
    }
}

set bank_height [expr {double([[[lindex [dict get $banks 0] 0] getMaster] getHeight]) / $dbu}]
set bank_width [expr {double([[[lindex [dict get $banks 0] 0] getMaster] getWidth]) / $dbu}]
set primitive_width [expr {double([[[lindex $primitive 0] getMaster] getWidth]) / $dbu}]
set pair_width [expr {2 * $bank_width + $channel}]
set primitive_pair_width [expr {2 * $primitive_width + $channel}]
set south_y [snap [expr {$core_y0 + $slot_band}] $core_y0 $grid_y nearest]
set north_y $primitive_y
set crossbar_band [expr {$north_y - $south_y - $bank_height}]
puts [format "rows at y %.3f and %.3f, crossbar band %.2f um" $south_y $north_y $crossbar_band]
if {$crossbar_band < 8.0} {
    utl::error FLW 804 "crossbar band of [format %.2f $crossbar_band] um is too narrow for the core height"
}

# North row: five pairs, the outer ones flush with the core's west and east
# edges so no short rows are left beside them, with four equal gaps
set core_width [expr {$core_x1 - $core_x0}]
set north_gap [expr {($core_width - 4 * $pair_width - $primitive_pair_width) / 4.0}]
set south_gap [expr {($core_width - 4 * $pair_width) / 3.0}]
puts [format "pairs %.2f um wide; gaps %.2f um in the north row, %.2f um in the south row" \
    $pair_width $north_gap $south_gap]
if {$north_gap < 2 * $halo + 1.0} {
    utl::error FLW 806 "north row gaps of [format %.2f $north_gap] um leave no room between the halos"
}
set x $core_x0
foreach item {0 1 primitive 2 3} {
    if {$item eq "primitive"} {
        place_pair {*}$primitive [expr {$x + $primitive_pair_width / 2.0}] $north_y \
            $channel $halo $core_x0 $site_x
        set x [expr {$x + $primitive_pair_width + $north_gap}]
    } else {
        place_pair {*}[dict get $banks $item] [expr {$x + $pair_width / 2.0}] $north_y \
            $channel $halo $core_x0 $site_x
        set x [expr {$x + $pair_width + $north_gap}]
    }
}

# South row: four pairs with three equal gaps
foreach bank {4 5 6 7} {
    set column [expr {$bank - 4}]
    set centre_x [expr {$core_x0 + $pair_width / 2.0 + $column * ($pair_width + $south_gap)}]
    place_pair {*}[dict get $banks $bank] $centre_x $south_y \
        $channel $halo $core_x0 $site_x
}
