# ============================================================================
# top.mk   Synthesis and layout of the top level, through GDS
# ============================================================================
# Included by the project Makefile after the tile's targets. The tile's
# abstract and timing views come from its views target; a run of the top
# before the tile is final may point TOP_TILE_LEF, TOP_TILE_LIB_SS and
# TOP_TILE_LIB_FF at other views of the same tile.

TOP             := ical_top
TOP_BUILD       := build/ical_top$(GRADE_SUFFIX)
TOP_NAME        := $(TOP)$(GRADE_SUFFIX)
TOP_RESULTS     := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_REPORTS     := $(TOP_BUILD)/reports/asap7/$(TOP)/base
TOP_LOGS        := $(TOP_BUILD)/logs/asap7/$(TOP)/base
TOP_SDC         := constraints/ical_top.sdc
TOP_SHIFT_SDC   := constraints/ical_top_shift.sdc
TOP_SIGNOFF     ?= signoff/$(TOP_NAME).toml

# The tile is a black box; its own sources are read for its ports alone.
# The fast grade takes ECO 1's function, from the patched copy of the
# sources with the base's revision cells (eco2.mk).
TOP_RTL_SOURCES := $(TILE_PACKAGES) rtl/ical_clock_gate.sv rtl/ical_sync.sv rtl/ical_tile.sv \
                   $(filter-out $(TILE_SOURCES),$(sort $(wildcard rtl/*.sv)))
ifeq ($(GRADE),standard)
TOP_SOURCES     ?= $(TOP_RTL_SOURCES)
else
TOP_SOURCES     ?= $(BASE_SOURCES)
endif
TOP_BLACKBOXES  := ical_tile

TOP_TILE_LEF    ?= $(TILE_VIEWS)/$(TILE).lef
TOP_TILE_LIB_SS ?= $(TILE_VIEWS)/$(TILE)_ss.lib
TOP_TILE_LIB_FF ?= $(TILE_VIEWS)/$(TILE)_ff.lib
TOP_TILE_GDS    ?= $(TILE_RESULTS)/6_final.gds
TOP_SRAM_LEF    := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_SRAM_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_TECH_LEF    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Floorplan targets (the specification, section 9), and the share of the
# tracks that the global router keeps for the detailed router
TOP_CHANNEL           := 10.0
TOP_STRIP_ROWS        := 10
TOP_MARGIN            := 1.08
TOP_MACRO_HALO        := 2.16
TOP_SPINE_UTILIZATION := 0.45
TOP_ROUTE_BAND        := 32.40
TOP_ROUTE_RESERVE     := 0.20
TOP_HOLD_BUFFERS      := 5
TOP_GROWTH            := 0.10

TOP_FLOW        = $(FLOW_MAKE) DESIGN_CONFIG=flow/ical_top/config.mk \
                  WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
                  TOP_TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) TOP_TILE_LIB_FF=$(abspath $(TOP_TILE_LIB_FF)) \
                  TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) TOP_ROUTE_RESERVE=$(TOP_ROUTE_RESERVE)

TOP_KEYS        := $(TOP_BUILD)/keys

# Settings and hooks, by the stage that reads them first
TOP_FLOORPLAN_HOOKS := flow/ical_top/config.mk flow/common/common.mk flow/common/cells.mk \
                       flow/common/dont_use.tcl flow/common/scan_swap.tcl flow/common/wire_rc.tcl \
                       flow/ical_top/wire_rc.tcl flow/ical_top/post_floorplan.tcl \
                       flow/ical_top/m7_reserve.tcl flow/ical_top/regions.tcl flow/ical_top/macros.tcl \
                       flow/ical_top/pdn.tcl flow/ical_top/via_stacks.tcl flow/ical_top/fastroute.tcl
TOP_PLACE_HOOKS     := flow/ical_top/pins.tcl flow/ical_top/release_1_2_pins.tcl flow/ical_top/scan_stitch.tcl \
                       flow/common/place_repair.tcl flow/common/place_report.tcl
TOP_CTS_HOOKS       := flow/ical_top/pre_cts.tcl flow/ical_top/post_cts.tcl flow/common/post_cts.tcl \
                       flow/ical_top/shift_hold.tcl flow/common/time_modes.tcl $(TOP_SHIFT_SDC)
TOP_ROUTE_HOOKS     := flow/ical_top/post_grt.tcl flow/ical_top/grt_overflow.py
TOP_TILE_VIEWS      := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
TOP_FLOORPLAN_SETTINGS := TOP_CHANNEL TOP_STRIP_ROWS TOP_MARGIN TOP_MACRO_HALO TOP_SPINE_UTILIZATION \
                          TOP_ROUTE_BAND TOP_HOLD_BUFFERS TOP_GROWTH TOP_ROUTE_RESERVE TOP_SRAM_LEF \
                          SCAN_FLOP_MAP SLOW_LIBERTY $(LAYOUT_SETTINGS)

# The ECO aims at these slacks on the flow's own extraction, in ps; they
# cover the difference to the sign-off's.
TOP_ECO_SETUP_MARGIN := 10
TOP_ECO_HOLD_MARGIN  := 10

# The fast grade's ECO also repairs the nets that miss their slew or
# capacitance limit on the extracted wires; the standard grade's top stays as
# released, the start of ECO 1.
TOP_ECO_REPAIR_VIOLATORS := $(if $(filter fast,$(GRADE)),1,0)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top eco-top \
        pictures check-floorplan-top early-top top-run views-top

# Synthesis key, as for the tile, with the macros' views. Nothing but
# synth.v may depend on it, since the key takes the libraries of synth.v.
$(TOP_KEYS)/synth.key: FORCE
	$(call stage_key,$(TOP_SOURCES) tools/synth.tcl tools/tools.mk $(TOP_SDC) flow/common/cells.mk \
	  $(TOP_SRAM_LIB) $(wildcard $(TOP_TILE_LIB_SS)),SLOW_LIBERTY SYNTH_BARRED TOP_BLACKBOXES THREADS CLK_PERIOD_PS)

# Macro views come last, since the first library sets the time unit. The
# tile's view is looked for when the recipe runs, as the key does, because
# the same make call may have just written it.
TOP_CELL_LIBERTY := $(SLOW_LIBERTY)
$(TOP_BUILD)/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(TOP_BUILD)/synth.v: SLOW_LIBERTY = $(TOP_CELL_LIBERTY) $(wildcard $(TOP_TILE_LIB_SS)) $(TOP_SRAM_LIB)
$(TOP_BUILD)/synth.v: $(TOP_KEYS)/synth.key
	$(forget_key)
	$(call synthesize,$(TOP),$(TOP_SOURCES),$(TOP_SDC),$@,$(TOP_BUILD)/synth,$(TOP_BUILD)/synth/stages)
	$(record_key)

synth-top: $(TOP_BUILD)/synth.v

# Floorplan: outline from the tile and the netlist, macros, grid, M7
$(TOP_KEYS)/floorplan.key: FORCE | $(TOP_BUILD)/synth.v $(TOP_TILE_VIEWS)
	$(call stage_key,$(TOP_KEYS)/synth.key flow/ical_top/floorplan_size.py $(TOP_SDC) $(TOP_FLOORPLAN_HOOKS) \
	  $(TOP_TILE_VIEWS),$(TOP_FLOORPLAN_SETTINGS))

$(TOP_BUILD)/floorplan.mk $(TOP_RESULTS)/2_floorplan.odb &: $(TOP_KEYS)/floorplan.key
	$(forget_key)
	python3 flow/ical_top/floorplan_size.py --netlist $(TOP_BUILD)/synth.v --liberty $(SLOW_LIBERTY) \
	  --scan-map "$(SCAN_FLOP_MAP)" --tile-lef $(TOP_TILE_LEF) --sram-lef $(TOP_SRAM_LEF) \
	  --channel $(TOP_CHANNEL) --strip-rows $(TOP_STRIP_ROWS) --margin $(TOP_MARGIN) \
	  --halo $(TOP_MACRO_HALO) --utilization $(TOP_SPINE_UTILIZATION) --route-band $(TOP_ROUTE_BAND) \
	  --hold-buffers $(TOP_HOLD_BUFFERS) --hold-cell BUFx2_ASAP7_75t_R --growth $(TOP_GROWTH) \
	  --output $(TOP_BUILD)/floorplan.mk
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth.v do-1_synth do-floorplan
	$(record_key)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# Placement: first placement, chain stitching, pins, timing-driven placement
$(TOP_KEYS)/place.key: FORCE | $(TOP_RESULTS)/2_floorplan.odb
	$(call stage_key,$(TOP_KEYS)/floorplan.key $(TOP_PLACE_HOOKS))

$(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.def &: $(TOP_KEYS)/place.key
	$(forget_key)
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def
	$(record_key)

# Supply sources for the drop analysis: the bump sites over the die
$(TOP_KEYS)/bumps.key: FORCE | $(TOP_BUILD)/placed.def
	$(call stage_key,$(TOP_KEYS)/place.key flow/ical_top/bump_sources.py)

$(TOP_BUILD)/power_sources.toml: $(TOP_KEYS)/bumps.key
	$(forget_key)
	python3 flow/ical_top/bump_sources.py --def $(TOP_BUILD)/placed.def --output $@
	$(record_key)

place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/power_sources.toml
	@cat $(TOP_REPORTS)/place_checks.txt

# Hold repair of mode shift on a stage's database, written back in place:
# $(call shift_hold,STAGE,DATABASE,ROUTED,SETTINGS)
define shift_hold
$(TOP_FLOW) $(4) run RUN_SCRIPT=$(abspath flow/ical_top/shift_hold.tcl) RUN_LOG_NAME_STEM=shift_hold_$(1) \
  SHIFT_HOLD_STAGE=$(1) SHIFT_HOLD_DB=$(2).odb SHIFT_HOLD_SDC=$(2).sdc SHIFT_HOLD_ROUTED=$(3) \
  SHIFT_HOLD_CONSTRAINTS=$(TOP_SHIFT_SDC) SHIFT_HOLD_CHECKS=$(abspath $(TOP_REPORTS))/shift_hold_$(1).txt \
  SHIFT_HOLD_SPEF=$(abspath $(TOP_BUILD))/shift_hold_$(1).spef
@awk '{ print } /_hold_ps / && $$2 < 0 { bad = 1 } /router_violations / && $$2 != 0 { bad = 1 } \
      END { exit bad }' $(TOP_REPORTS)/shift_hold_$(1).txt
endef

# Clock tree: SRAM clocks held off, root in the spine, repair on the tree,
# then hold repair of mode shift
$(TOP_KEYS)/cts.key: FORCE | $(TOP_RESULTS)/3_place.odb
	$(call stage_key,$(TOP_KEYS)/place.key $(TOP_CTS_HOOKS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts.key
	$(forget_key)
	$(TOP_FLOW) do-cts
	@$(call unmatched_constraints,$(TOP_LOGS)/4_1_cts.log)
	$(call shift_hold,cts,4_cts,0,SHIFT_HOLD_OUTPUT=$(abspath $@))
	$(record_key)

cts-top: $(TOP_RESULTS)/4_cts.odb

# Global route, with repair on its parasitics. Detailed routing starts only
# from a global route without overflow.
$(TOP_KEYS)/grt.key: FORCE | $(TOP_RESULTS)/4_cts.odb
	$(call stage_key,$(TOP_KEYS)/cts.key $(TOP_ROUTE_HOOKS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/grt.key
	$(forget_key)
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_FLOW) do-5_1_grt
	@python3 flow/ical_top/grt_overflow.py $(TOP_REPORTS)/congestion.rpt \
	  $(TOP_REPORTS)/congestion_post_repair.rpt --adjustment $(TOP_ROUTE_RESERVE)
	@cat $(TOP_REPORTS)/grt_checks.txt
	$(record_key)

grt-top: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(TOP_KEYS)/route.key: FORCE | $(TOP_RESULTS)/5_1_grt.odb
	$(call stage_key,$(TOP_KEYS)/grt.key)

$(TOP_RESULTS)/5_route.odb: $(TOP_KEYS)/route.key
	$(forget_key)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(record_key)

route-top: $(TOP_RESULTS)/5_route.odb

# Final report and the GDS merge with the tile's layout
$(TOP_KEYS)/final.key: FORCE | $(TOP_RESULTS)/5_route.odb $(TOP_TILE_GDS)
	$(call stage_key,$(TOP_KEYS)/route.key $(TOP_TILE_GDS))

$(TOP_RESULTS)/6_final.gds: $(TOP_KEYS)/final.key
	$(forget_key)
	$(TOP_FLOW) do-finish do-gds
	$(record_key)

final-top: $(TOP_RESULTS)/6_final.gds

# ECO: timing repair on the extracted routed database, routed again, then
# finished and streamed as a flow variant of its own. The sign-off reads
# this layout.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/eco

$(TOP_KEYS)/eco.key: FORCE | $(TOP_RESULTS)/5_route.odb
	$(call stage_key,$(TOP_KEYS)/route.key flow/ical_top/eco.tcl flow/ical_top/shift_hold.tcl \
	  flow/common/time_modes.tcl $(TOP_SHIFT_SDC),\
	  TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_REPAIR_VIOLATORS)

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_KEYS)/eco.key
	$(forget_key)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/ical_top/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_RESULTS_DIR=$(abspath $(TOP_ECO_RESULTS)) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	  ECO_REPAIR_VIOLATORS=$(TOP_ECO_REPAIR_VIOLATORS)
	@awk '{ print } /^router_violations / && $$2 != 0 { bad = 1 } \
	      /^after_.*_ps / && $$2 < 0 { bad = 1 } \
	      /^after_.*_violations / && $$2 != 0 { bad = 1 } END { exit bad }' $(TOP_REPORTS)/eco_checks.txt
	$(call shift_hold,eco,5_route,1,FLOW_VARIANT=eco ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  SHIFT_HOLD_OUTPUT=$(abspath $@))
	$(record_key)

$(TOP_KEYS)/eco_final.key: FORCE | $(TOP_ECO_RESULTS)/5_route.odb $(TOP_TILE_GDS)
	$(call stage_key,$(TOP_KEYS)/eco.key $(TOP_TILE_GDS))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_KEYS)/eco_final.key
	$(forget_key)
	$(TOP_FLOW) FLOW_VARIANT=eco do-finish do-gds
	$(record_key)

eco-top: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/power_sources.toml

# ----------------------------------------------------------------------------
# Views of the top as a block: LEF, and Liberty at SS, TT and FF
# ----------------------------------------------------------------------------
# Written from the ECO layout, a session a corner, as the tile's are, but on
# sign-off's extraction of the same corner: on the flow's own extraction the
# views put the port slacks up to 21 ps below and 9 ps above those of the
# routed top at sign-off (run record top_10). views.tcl reads the parasitics
# beside the layout, so each session gets a folder of its own that links
# the layout and the corner's extraction under the flow's names. The SRAM
# has a typical view only, so every corner's model reads it. The platform's
# typical cell list is expanded inside the layout flow. The sessions write
# raw views, and the final ones are padded where a raw view reads a port
# better than the routed top (view_margin in the Makefile).
# The views and the checks read TOP_LAYOUT, the ECO stage's layout, which the
# sign-off run TOP_SIGNOFF_NAME judged; a functional ECO points them at its
# own layout, run and folders.
TOP_LAYOUT      ?= $(TOP_ECO_RESULTS)
TOP_LAYOUT_KEY  ?= $(TOP_KEYS)/eco_final.key
TOP_LAYOUT_VARIANT ?= eco
TOP_SIGNOFF_NAME ?= $(TOP_NAME)
TOP_VIEW_KEYS   ?= $(TOP_KEYS)
TOP_TILE_LIB_TT ?= $(TILE_VIEWS)/$(TILE)_tt.lib
TOP_VIEWS       ?= $(TOP_BUILD)/views
TOP_RAW_VIEWS   := $(TOP_VIEWS)/raw
TOP_VIEW_SDC    := $(TOP_VIEWS)/$(TOP)_views.sdc
top_view_spef    = build/signoff/$(TOP_SIGNOFF_NAME)/parasitics/$(1).spef
top_view_run     = mkdir -p $(TOP_RAW_VIEWS)/$(1) && \
                   ln -sf $(abspath $(TOP_LAYOUT)/6_final.odb) $(TOP_RAW_VIEWS)/$(1)/6_final.odb && \
                   ln -sf $(abspath $(call top_view_spef,$(1))) $(TOP_RAW_VIEWS)/$(1)/6_final.spef && \
                   $(TOP_FLOW) FLOW_VARIANT=$(TOP_LAYOUT_VARIANT) run RUN_SCRIPT=$(abspath flow/common/views.tcl) \
                   RESULTS_DIR=$(abspath $(TOP_RAW_VIEWS)/$(1)) VIEWS_DIR=$(abspath $(TOP_RAW_VIEWS)) \
                   VIEWS_SDC=$(abspath $(TOP_VIEW_SDC)) \
                   TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_LIB_TT)) $(TOP_SRAM_LIB)'

$(TOP_VIEW_SDC): FORCE
	+@mkdir -p $(@D) && grep -v '^\s*set_driving_cell' $(TOP_SDC) > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_VIEW_KEYS)/views_%.key: FORCE | $(TOP_LAYOUT)/6_final.gds $(TOP_VIEW_SDC) $(TOP_TILE_LIB_TT)
	$(call stage_key,$(TOP_LAYOUT_KEY) $(call top_view_spef,$*) $(TOP_VIEW_SDC) \
	  flow/common/views.tcl $(TOP_TILE_LIB_TT) $(TOP_SRAM_LIB))

$(TOP_RAW_VIEWS)/$(TOP)_ss.lib $(TOP_RAW_VIEWS)/$(TOP)_blocked.lef &: $(TOP_VIEW_KEYS)/views_SS.key
	$(forget_key)
	$(call top_view_run,SS) RUN_LOG_NAME_STEM=views_ss CORNERS=slow VIEW_NAME=ss
	mv $(TOP_RAW_VIEWS)/$(TOP).lef $(TOP_RAW_VIEWS)/$(TOP)_blocked.lef
	$(record_key)

$(TOP_RAW_VIEWS)/$(TOP)_tt.lib: $(TOP_VIEW_KEYS)/views_TT.key
	$(forget_key)
	$(call top_view_run,TT) RUN_LOG_NAME_STEM=views_tt CORNERS=typical VIEW_NAME=tt
	$(record_key)

$(TOP_RAW_VIEWS)/$(TOP)_ff.lib: $(TOP_VIEW_KEYS)/views_FF.key
	$(forget_key)
	$(call top_view_run,FF) RUN_LOG_NAME_STEM=views_ff CORNERS=fast VIEW_NAME=ff
	$(record_key)

# Final views: setup binds at SS and TT, hold at FF. The routed top is timed
# with the tile's final views.
$(TOP_VIEW_KEYS)/margin_%.key: FORCE | $(TOP_RAW_VIEWS)/$(TOP)_ss.lib $(TOP_RAW_VIEWS)/$(TOP)_tt.lib \
                                  $(TOP_RAW_VIEWS)/$(TOP)_ff.lib
	$(call stage_key,$(TOP_VIEW_KEYS)/views_$*.key $(VIEW_SCRIPTS) $(TOP_SDC) $(TOP_TILE_LIB_SS) \
	  $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF))

$(TOP_VIEWS)/$(TOP)_ss.lib: $(TOP_VIEW_KEYS)/margin_SS.key
	$(forget_key)
	$(call view_margin,TOP,SS,setup,$(TOP_RAW_VIEWS)/$(TOP)_ss.lib,$(TOP_RAW_VIEWS)/margin_SS,$@)
	$(record_key)

$(TOP_VIEWS)/$(TOP)_tt.lib: $(TOP_VIEW_KEYS)/margin_TT.key
	$(forget_key)
	$(call view_margin,TOP,TT,setup,$(TOP_RAW_VIEWS)/$(TOP)_tt.lib,$(TOP_RAW_VIEWS)/margin_TT,$@)
	$(record_key)

$(TOP_VIEWS)/$(TOP)_ff.lib: $(TOP_VIEW_KEYS)/margin_FF.key
	$(forget_key)
	$(call view_margin,TOP,FF,hold,$(TOP_RAW_VIEWS)/$(TOP)_ff.lib,$(TOP_RAW_VIEWS)/margin_FF,$@)
	$(record_key)

# The abstract blocks every layer in use over the whole outline, M7 too, so
# the M7 tracks left to the neighbouring channel are opened in it again,
# once the layout is seen to keep them free.
$(TOP_VIEW_KEYS)/lef.key: FORCE | $(TOP_RAW_VIEWS)/$(TOP)_ss.lib
	$(call stage_key,$(TOP_VIEW_KEYS)/views_SS.key scripts/m7_share.py scripts/view_tracks.py,M7_SHARE)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEW_KEYS)/lef.key
	$(forget_key)
	python3 scripts/m7_share.py --def $(TOP_LAYOUT)/6_final.def --share $(M7_SHARE) \
	  --lef $(TOP_TECH_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
	python3 scripts/view_tracks.py --lef $(TOP_RAW_VIEWS)/$(TOP)_blocked.lef --def $(TOP_LAYOUT)/6_final.def \
	  --tech-lef $(TOP_TECH_LEF) --design $(TOP) --layer M7 --output $@
	$(record_key)

views-top: $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_ss.lib $(TOP_VIEWS)/$(TOP)_tt.lib $(TOP_VIEWS)/$(TOP)_ff.lib

# Pictures of both levels for the documents, drawn from the merged GDS
PYTHON_EXE    ?= python3
PICTURE_LYT   := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
draw_layout    = mkdir -p $(TOP_BUILD) && $(PYTHON_EXE) flow/ical_top/picture.py --gds $(1) --output $(2) \
                 --lyt $(PICTURE_LYT) --threads 4 $(3) > $(TOP_BUILD)/picture_$(basename $(notdir $(2))).log 2>&1 \
                 || (tail -5 $(TOP_BUILD)/picture_$(basename $(notdir $(2))).log; exit 1)

# A script of your own in a layout session of the top's flow:
# make top-run SCRIPT=file.tcl
top-run:
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
TOP_FLOORPLAN_DEF ?= $(TOP_BUILD)/placed.def

check-floorplan-top: $(TOP_FLOORPLAN_DEF)
	python3 scripts/check_top_floorplan.py --def $(TOP_FLOORPLAN_DEF) \
	  --config flow/ical_top/config.mk --floorplan $(TOP_BUILD)/floorplan.mk \
	  --lef $(PLATFORM_LEF) $(TOP_TILE_LEF) $(TOP_SRAM_LEF) --tech-lef $(TOP_TECH_LEF)

early-top: $(TOP_BUILD)/placed.def
	signoff run $(TOP_SIGNOFF) --early $(TOP_BUILD)/placed.def

# The committed list of bump sites, rewritten from the placed top
bumps-top: $(TOP_BUILD)/power_sources.toml
	cp $< signoff/ical_top_bumps.toml
