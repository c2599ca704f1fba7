# Power grid of the partition, M1 to M6, with its pins on M6 where the top
# joins it from M7.
#
# Sizing for the 1.0% allowed inside the partition, with 1.5 mW in each
# 64x64 macro and 2 mW in each 128x64. A 64x64 macro's 2.4 mA at SS leaves
# through M5 straps every 2.16 um over it to the M6 straps, and the worst
# drop was 5 mV (0.8% of 0.63 V) at a bank macro in the placed design.
# The M5 pitch of 2.7 um is set by the bank channels: at 5.4 um their clock
# gates, which carry the whole gated clock load before the tree is built,
# sat 2.5 um of M1/M2 rail from the nearest strap and dropped 8 mV.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: their VDD and VSS rails run across them on M4. Straps over
# every macro reach them whatever the macro's position on the core grid.
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $register_files} {
        lappend register_files $master
    }
}
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
define_pdn_grid -name register_files -macro -cells $register_files \
    -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
