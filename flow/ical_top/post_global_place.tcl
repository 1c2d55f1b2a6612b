# ============================================================================
# post_global_place.tcl   Spares and revision cells of the base top
# ============================================================================

source flow/common/spares.tcl
source flow/ical_top/revision_cells.tcl
