# ============================================================================
# spares.mk   Spare cells and revision cells of the 9.0 GS/s base
# ============================================================================
# The grade's levels are its mask base: both get spare clusters after global
# placement (specification, section 12.3), and the top places its revision
# cells. The standard grade's layouts take none of this.

# A cluster
SPARE_CELLS      := SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
                    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
                    AND3x1_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
                    OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
SPARE_TIE_CELL   := TIELOx1_ASAP7_75t_R
SPARE_MIN_GAP    := 6

# Grid pitch in um and the units that get a cluster of their own
TILE_SPARE_PITCH := 16
TILE_SPARE_UNITS := u_stepper u_control
TOP_SPARE_PITCH  := 50
TOP_SPARE_UNITS  := u_cfg u_sequencer u_trim
TOP_SPARE_STRIPS := *_strip_*

# Routing layers of the nets that ECO 2 will touch, in the base and in the
# ECO (specification, section 12.4)
ECO2_ROUTING_LAYERS := M2-M4

spare_settings    = SPARE_CELLS='$(SPARE_CELLS)' SPARE_TIE_CELL=$(SPARE_TIE_CELL) SPARE_MIN_GAP=$(SPARE_MIN_GAP) \
                    SPARE_CLOCK_PORT=clk SPARE_PITCH=$(1) SPARE_UNITS='$(2)' SPARE_MACRO_HALO=$(3) SPARE_STRIPS='$(4)'

ifeq ($(GRADE),fast)
TILE_FLOW        += POST_GLOBAL_PLACE_TCL=flow/common/spares.tcl \
                    $(call spare_settings,$(TILE_SPARE_PITCH),$(TILE_SPARE_UNITS),0)
PLACE_HOOKS      += flow/common/spares.tcl flow/common/spares.mk
TOP_FLOW         += PRE_FLOORPLAN_TCL=flow/ical_top/revision_hold.tcl \
                    POST_GLOBAL_PLACE_TCL=flow/ical_top/post_global_place.tcl \
                    $(call spare_settings,$(TOP_SPARE_PITCH),$(TOP_SPARE_UNITS),$(TOP_MACRO_HALO),$(TOP_SPARE_STRIPS))
TOP_FLOW         += PRE_GLOBAL_ROUTE_TCL=tools/eco2_global_route.tcl ECO2_ROUTING_LAYERS=$(ECO2_ROUTING_LAYERS)
TOP_ROUTE_HOOKS  += tools/eco2_global_route.tcl tools/eco2_layers.tcl flow/ical_top/eco2_nets.tcl
TOP_FLOORPLAN_HOOKS += flow/ical_top/revision_hold.tcl
TOP_PLACE_HOOKS  += flow/common/spares.tcl flow/common/spares.mk flow/ical_top/post_global_place.tcl \
                    flow/ical_top/revision_cells.tcl
endif
