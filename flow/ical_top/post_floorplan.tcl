# ============================================================================
# post_floorplan.tcl   Scan swap, M7 reservation and unit regions
# ============================================================================

source flow/common/scan_swap.tcl
source flow/ical_top/m7_reserve.tcl
source flow/ical_top/regions.tcl
