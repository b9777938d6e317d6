# ------------------------------------------------------------------
# post_cts.tcl  Port budgets against the built clock tree
# ------------------------------------------------------------------

# The constraints count port delays from the mean register arrival,
# which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(CBF_SDC)

repair_timing_helper
detailed_placement
