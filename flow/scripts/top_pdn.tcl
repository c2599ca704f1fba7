# Top power grid. The top's own cells take M1/M2 rails and an M5/M6 mesh;
# M7 straps pick up every partition's M6 pins; M8 and M9 carry the supply
# from the bumps. A core ring on M6/M7 closes the mesh around the north and
# south strips, whose rows no M6 strap crosses.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_ring -grid top -layers {M6 M7} -widths {0.544 0.544} -spacings {0.16 0.16} \
    -core_offsets {0.2 0.2}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
    -extend_to_core_ring
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0 \
    -extend_to_core_ring
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0 \
    -extend_to_core_ring

# M8 and M9 at 10 um per pair, so a 16 um bump pad covers a strap of each net
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart against the deck's 45 nm, and
# its V8 arrays break the GDS wires check: both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins join the M7 straps above them
define_pdn_grid -name partition -macro -cells mpa_part -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
