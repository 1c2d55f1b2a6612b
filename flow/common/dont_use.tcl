# ============================================================================
# dont_use.tcl   Barred cells for the steps that repair
# ============================================================================
# The floorplan stage and the stage before detailed placement resize and
# buffer, but read no barred cells of their own.

set_dont_use $::env(DONT_USE_CELLS)
