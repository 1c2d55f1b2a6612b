# ============================================================================
# revision_hold.tcl   Revision cells held through the flow
# ============================================================================
# Each bit of the revision field is a tie-high and a tie-low cell, one of
# them driving the bit. Both stay as synthesized: tie fanout repair would
# replace the driving one and drop the other.

source flow/common/dont_use.tcl

set revision_cells [get_cells -hierarchical *g_revision*u_bit.u_*]
if {[llength $revision_cells] != 8} {
  utl::error FLW 975 "[llength $revision_cells] revision cells found, not 8"
}
set_dont_touch $revision_cells
utl::info FLW 976 "[llength $revision_cells] revision cells held"
