# ============================================================================
# common.mk   Layout settings shared by the tile and the top
# ============================================================================

include flow/common/cells.mk

# ----------------------------------------------------------------------------
# Platform and corners
# ----------------------------------------------------------------------------
export PLATFORM               = asap7
export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES)
export NUM_CORES              = 8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_FLOP_MAP
export SCAN_ENABLE_PORT
export SCAN_IN_PORT
export SCAN_OUT_PORT

# ----------------------------------------------------------------------------
# Estimates, clock tree and repair
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE  = flow/common/wire_rc.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100
