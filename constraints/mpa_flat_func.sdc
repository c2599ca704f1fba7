# mpa_top and its partitions flat, functional mode (ps, fF)

# Flat timing runs on the routed design only, so the clocks are propagated
# through both levels' trees. Port budgets count from the top's own
# registers, as in the top's sign-off (constraints/mpa_top_own_arrival.tcl).
set ::clock_tree_built 1
set ::mpa_top_own_registers 1
source [file join [file dirname [info script]] mpa_top_func.sdc]
source [file join [file dirname [info script]] mpa_flat.sdc]
