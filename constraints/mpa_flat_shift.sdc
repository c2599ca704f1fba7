# mpa_top and its partitions flat, scan shift mode (ps, fF)

# Flat timing runs on the routed design only, so the clocks are propagated
# through both levels' trees. Port budgets then count from the mean arrival
# at every register of the clock, the partitions' included.
set ::clock_tree_built 1
source [file join [file dirname [info script]] mpa_top_shift.sdc]
source [file join [file dirname [info script]] mpa_flat.sdc]
