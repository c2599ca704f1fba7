# Scan replacement, POST_FLOORPLAN hook (either level). Every DFFHQNx<n>
# becomes the SDFHx<n> of the same Vt, with D, CLK and QN kept, SE on the
# scan_en port's net and SI tied low until scan_stitch.tcl builds the chains.
# The kit's scan flop has no Q, so the chains invert at every stage; no flop
# of this design has an asynchronous set or reset. OpenROAD's scan_replace
# finds no scan twin for DFFHQN in this kit, hence the swap by odb.

namespace eval scan_swap {}

proc scan_swap::run {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set scan_en [$block findBTerm scan_en]
    if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
        utl::error FLW 830 "scan swap: no scan_en port with a net"
    }
    set se_net [$scan_en getNet]

    # SI is tied low through one tie cell for each 20 flops until stitching.
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    if {$tie_master eq "NULL"} { utl::error FLW 831 "scan swap: no TIELOx1_ASAP7_75t_L" }

    set flops {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFF} $name]} {
            if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name]} {
                utl::error FLW 832 "scan swap: [$inst getName] is a $name, which has no scan twin here"
            }
            lappend flops $inst
        }
    }
    set swapped 0
    set tie_net NULL
    foreach inst $flops {
        regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { utl::error FLW 833 "scan swap: no SDFHx${drive}_ASAP7_75t_$vt" }
        set name [$inst getName]
        set module [$inst getModule]
        set nets {}
        foreach pin {D CLK QN} {
            set it [$inst findITerm $pin]
            if {$it eq "NULL" || [$it getNet] eq "NULL"} {
                utl::error FLW 834 "scan swap: $name has no net on $pin"
            }
            dict set nets $pin [$it getNet]
        }
        set placed [$inst getPlacementStatus]
        set loc [$inst getLocation]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name 0 $module]
        if {$new eq "NULL"} { utl::error FLW 835 "scan swap: could not create $name" }
        dict for {pin net} $nets { [$new findITerm $pin] connect $net }
        [$new findITerm SE] connect $se_net
        if {$swapped % 20 == 0} {
            set tie [odb::dbInst_create $block $tie_master "scan_tie_[expr {$swapped / 20}]" 0 $module]
            set tie_net [odb::dbNet_create $block "scan_tie_net_[expr {$swapped / 20}]"]
            [$tie findITerm L] connect $tie_net
        }
        [$new findITerm SI] connect $tie_net
        if {$placed ne "NONE"} {
            $new setLocation {*}$loc
            $new setPlacementStatus $placed
        }
        incr swapped
    }
    puts "scan swap: [llength $flops] flops replaced by scan flops"
    if {$swapped == 0} { utl::error FLW 836 "scan swap: no flops found" }
}

scan_swap::run
