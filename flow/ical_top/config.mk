# ============================================================================
# config.mk   Layout settings of the top level
# ============================================================================
# Read by the flow's make from the project root. TOP_BUILD and the tile's
# views (TOP_TILE_LEF, TOP_TILE_LIB_SS, TOP_TILE_LIB_FF) come from the
# project Makefile.

include flow/common/common.mk

GRADE                               ?= standard

export DESIGN_NAME                   = ical_top
export DESIGN_NICKNAME               = ical_top
export SDC_FILE                      = constraints/ical_top.sdc
export CONSTRAINTS_SDC               = constraints/ical_top.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export TILE_MACRO                    = ical_tile
export SRAM_MACRO                    = fakeram_256x64
export SRAM_LEF                      = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export SRAM_LIB                      = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

export ADDITIONAL_LEFS               = $(TOP_TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS               = $(TOP_TILE_LIB_SS) $(SRAM_LIB)
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SS) $(SRAM_LIB)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FF) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# DIE_AREA, CORE_AREA, the columns, rows, spine and halo, sized from the
# tile's abstract and the netlist
include $(TOP_BUILD)/floorplan.mk

export POST_FLOORPLAN_TCL            = flow/ical_top/post_floorplan.tcl

# The floorplan stage repairs setup on wire-load estimates. At the fast
# grade's period it resized 7,597 cells there, and without the barred list
# it took 2,391 of the barred fractional-drive cells. The standard grade's
# floorplan finds nothing to repair, and its stage stays as released.
ifeq ($(GRADE),fast)
export PRE_FLOORPLAN_TCL             = flow/common/dont_use.tcl
endif
export MACRO_PLACEMENT_TCL           = flow/ical_top/macros.tcl
export MACRO_PLACE_HALO              = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_X             = $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_Y             = $(TOP_MACRO_HALO)
export TOP_FEEDER_GAP                = 16.2

# Units held in regions, and the levels of gates that join their registers
export TOP_REGIONS                   = configuration sequencer
export TOP_REGION_CONE               = 3
export TOP_REGION_DENSITY            = 0.50
export TOP_REGION_MIN_WIDTH          = 5.4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL                       = flow/ical_top/pdn.tcl
export POST_PDN_TCL                  = flow/ical_top/via_stacks.tcl

# ----------------------------------------------------------------------------
# Routing layers and the M7 tracks of the neighbouring channel
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7
export MIN_CLK_ROUTING_LAYER         = M4
export RESERVED_LAYER                = M7
export RESERVED_EVERY                = 3
export LAYER_PARASITICS_FILE         = flow/ical_top/wire_rc.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL          = flow/ical_top/pins.tcl
export DONT_BUFFER_PORTS             = 1
export PORT_BUFFER_CELL              = BUFx2_ASAP7_75t_R
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PIN_CORNER_KEEPOUT            = 2.0
export PLACE_PINS_ARGS               = -corner_avoidance $(PIN_CORNER_KEEPOUT) -min_distance 2 -min_distance_in_tracks

# Both grades take the pins of release 1.2's routed top as they are (make
# eco1-pins writes them): the fast grade drops into release 1.2's place on
# the chip, and release 1.1's top, laid out again whenever its tile is,
# keeps the pins that ECO 1 hands over. An empty setting lets the pin
# placer choose within the regions of pins.tcl.
export TOP_PIN_PLACEMENT             = flow/ical_top/release_1_2_pins.tcl

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/ical_top/scan_stitch.tcl
export TILE_SCAN_CHAINS              = 4
export SCAN_BAND_ROWS                = 5
export SCAN_LOCKUP_CELL              = DLLx1_ASAP7_75t_R
# The spine is sized for its wires and has room, so cells are spread
# thinner than the platform's default to ease routing between the SRAMs.
export PLACE_DENSITY                 = 0.40
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_DETAIL_PLACE_TCL          = flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = flow/common/place_report.tcl

# The placer leaves cells over the tiles and in the fenced strips, which
# legalization moves up to 100 um away. The improvement pass after it may
# move cells any distance to bring them back.
export DPO_MAX_DISPLACEMENT          =

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The SRAMs' clock pins leave the net for the tree build and join the
# register tree after it; the root buffer stands in the middle of the spine.
export PRE_CTS_TCL                   = flow/ical_top/pre_cts.tcl
export POST_CTS_TCL                  = flow/ical_top/post_cts.tcl
export CTS_ROOT_CELL                 = BUFx12_ASAP7_75t_L

# Repair aims at 20 ps of hold slack, as in the tile. The SRAM inputs need
# about 50 ps of hold of their own, and the spine keeps room for the
# buffers that this takes.
export HOLD_SLACK_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The flow's own repair on global routes buffers every net over a tile or
# an SRAM; the hook after global routing repairs setup and hold instead.
export FASTROUTE_TCL                 = flow/ical_top/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR       = 1
export POST_GLOBAL_ROUTE_TCL         = flow/ical_top/post_grt.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The tile's own layout; the SRAM model has none, and the stream leaves it
# empty.
export ADDITIONAL_GDS                = $(TOP_TILE_GDS)
