# ============================================================================
# wire_rc.tcl   Wire parasitics for placement-based estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wire at 51 ohm/um; the tree is routed on M4 and
# above, and M5 (19 ohm/um) gives insertion delays that routing confirms.
set_wire_rc -clock -layer M5
