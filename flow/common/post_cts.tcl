# ============================================================================
# post_cts.tcl   Port budgets on the built tree, then timing repair
# ============================================================================
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# (SDC_FILE is no longer set at this stage).

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
