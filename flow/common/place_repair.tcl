# ============================================================================
# place_repair.tcl   Setup repair before detailed placement
# ============================================================================
# The stock placement stage repairs only slew, capacitance and fanout. Paths
# are repaired for setup here, on placement estimates and ideal clocks, so
# that the placed figures are those that the clock tree stage starts from.
# Hold waits for the tree.

source flow/common/dont_use.tcl

estimate_parasitics -placement
repair_timing_helper -setup
