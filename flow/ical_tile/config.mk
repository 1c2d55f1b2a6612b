# ============================================================================
# config.mk   Layout settings of the phase tile
# ============================================================================
# Read by the flow's make from the project root. TILE_BUILD and the netlist
# come from the project Makefile.

include flow/common/common.mk

export DESIGN_NAME                   = ical_tile
export DESIGN_NICKNAME               = ical_tile
export SDC_FILE                      = flow/ical_tile/repair.sdc
export CONSTRAINTS_SDC               = flow/ical_tile/repair.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA, sized from the netlist
include $(TILE_BUILD)/floorplan.mk

export PRE_FLOORPLAN_TCL             = flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL            = flow/common/scan_swap.tcl
export PDN_TCL                       = flow/ical_tile/pdn.tcl
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M6
export MIN_CLK_ROUTING_LAYER         = M4

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL          = flow/ical_tile/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PIN_CORNER_KEEPOUT            = 2.0
export PLACE_PINS_ARGS               = -corner_avoidance $(PIN_CORNER_KEEPOUT) -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS                   = 4
export SCAN_BAND_ROWS                = 5
export PLACE_DENSITY                 = 0.66
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_DETAIL_PLACE_TCL          = flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = flow/common/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Margins for the tile's place in the top, derived in the specification,
# section 7.5. Every register keeps the first two; the accumulator registers
# of the engines keep the larger pair, through repair.sdc.
include flow/ical_tile/margins.mk

# The fast grade's timing-driven placement took the buffer of cmt_host out,
# so that grade buffers its ports ahead of placement and holds the buffers
# (run record fast_03).
ifeq ($(GRADE),fast)
export PRE_GLOBAL_PLACE_TCL          = flow/common/port_buffers.tcl
export PORT_BUFFER_CELL              = BUFx4_ASAP7_75t_SL
export DONT_BUFFER_PORTS             = 1
endif
