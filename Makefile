# ============================================================================
# Makefile   Synthesis, layout, views and checks of the phase tile
# ============================================================================
# Every stage is keyed by the content of its inputs, not by dates: a stage is
# redone when its key differs from the key that its outputs were built from.

include flow/common/cells.mk
include tools/tools.mk

.DEFAULT_GOAL := place-tile

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The 8.5 GS/s grade (standard) and the 9.0 GS/s grade (fast) share the
# function, outline and pins and differ in the compute clock. Each grade
# builds in folders of its own: make GRADE=fast ...
GRADE            ?= standard
ifeq ($(GRADE),standard)
GRADE_SUFFIX     :=
CLK_PERIOD_PS    := 941
else ifeq ($(GRADE),fast)
GRADE_SUFFIX     := _fast
CLK_PERIOD_PS    := 888
else
$(error GRADE is standard or fast, not $(GRADE))
endif
export CLK_PERIOD_PS

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A key lists the sha256 of a stage's input files, the key of the stage
# before it among them, and the make settings named. A stage writes its key
# to a .built file beside it once its recipe has passed. The stage's targets
# depend on the key alone, and a key equal to its .built file is dated back
# to 1970, so that file dates never count. Key lines run under make -n too,
# which then shows the stages that a build would redo.
# $(call stage_key,FILES,SETTING NAMES)
define stage_key
+@mkdir -p $(@D) && { sha256sum $(1) && printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
+@mv $@.new $@ && if cmp -s $@ $(@:.key=.built); then touch -d @0 $@; fi
endef

# A stage drops its record first, so that a run that fails leaves none.
forget_key        = rm -f $(<:.key=.built)
record_key        = cp $< $(<:.key=.built)

# Settings of every layout stage that no file holds
LAYOUT_SETTINGS  := THREADS PNR_EXE FLOW_HOME

# ----------------------------------------------------------------------------
# Phase tile
# ----------------------------------------------------------------------------
TILE             := ical_tile
TILE_BUILD       := build/ical_tile$(GRADE_SUFFIX)
TILE_NAME        := $(TILE)$(GRADE_SUFFIX)
TILE_RESULTS     := $(TILE_BUILD)/results/asap7/$(TILE)/base
TILE_REPORTS     := $(TILE_BUILD)/reports/asap7/$(TILE)/base
TILE_LOGS        := $(TILE_BUILD)/logs/asap7/$(TILE)/base
TILE_SDC         := constraints/ical_tile.sdc
TILE_FLOW_SDC    := flow/ical_tile/repair.sdc
TILE_SIGNOFF     ?= signoff/$(TILE_NAME).toml
TILE_PACKAGES    := rtl/ical_pkg.sv $(wildcard rtl/ical_tile_pkg.sv)
TILE_SOURCES     ?= $(TILE_PACKAGES) rtl/ical_clock_gate.sv rtl/ical_sync.sv \
                    $(filter-out $(TILE_PACKAGES),$(sort $(wildcard rtl/ical_corrector*.sv \
                      rtl/ical_snap_format*.sv rtl/ical_goertzel*.sv rtl/ical_stepper*.sv \
                      rtl/ical_tile*.sv)))
TILE_UTILIZATION := 0.58
TILE_MARGIN      := 1.08

TILE_FLOW         = $(FLOW_MAKE) DESIGN_CONFIG=flow/ical_tile/config.mk \
                    WORK_HOME=$(TILE_BUILD) TILE_BUILD=$(TILE_BUILD)

TILE_KEYS        := $(TILE_BUILD)/keys

# Settings and hooks, by the stage that reads them first
FLOORPLAN_HOOKS  := flow/ical_tile/config.mk flow/ical_tile/margins.mk $(TILE_FLOW_SDC) $(TILE_SDC) \
                    flow/common/common.mk flow/common/cells.mk \
                    flow/common/dont_use.tcl flow/common/scan_swap.tcl flow/common/wire_rc.tcl \
                    flow/ical_tile/pdn.tcl
PLACE_HOOKS      := flow/ical_tile/pins.tcl flow/common/scan_stitch.tcl flow/common/port_buffers.tcl \
                    flow/common/place_repair.tcl flow/common/place_report.tcl
CTS_HOOKS        := flow/common/post_cts.tcl
FLOORPLAN_SETTINGS := TILE_UTILIZATION TILE_MARGIN TILE_FLOORPLAN_CORE SCAN_FLOP_MAP SLOW_LIBERTY $(LAYOUT_SETTINGS)

.PHONY: synth-tile floorplan-tile place-tile route-tile final-tile views-tile \
        equiv-tile check-floorplan-tile check-final-tile early-tile place-checks-tile ci-flow \
        tile-run FORCE

# Synthesis: sources, script, constraints and library settings
$(TILE_KEYS)/synth.key: FORCE
	$(call stage_key,$(TILE_SOURCES) tools/synth.tcl tools/tools.mk $(TILE_SDC) flow/common/cells.mk \
	  $(TILE_SYNTH_FALLBACK),\
	  SLOW_LIBERTY SYNTH_BARRED THREADS CLK_PERIOD_PS)

ifeq ($(GRADE),standard)
$(TILE_BUILD)/synth.v: $(TILE_KEYS)/synth.key
	$(forget_key)
	$(call synthesize,$(TILE),$(TILE_SOURCES),$(TILE_SDC),$@,$(TILE_BUILD)/synth,$(TILE_BUILD)/synth/stages)
	$(record_key)
else
# The grade keeps the standard tile's core, so its own synthesis is taken
# only within the standard utilization of that core. A larger netlist is
# dropped, and the tile starts from the standard grade's netlist.
TILE_KEPT_CORE   := 80.190
TILE_STANDARD    := build/ical_tile
TILE_OWN_SYNTH   := $(TILE_BUILD)/own
TILE_FLOORPLAN_CORE := --core-side $(TILE_KEPT_CORE)
TILE_FLOORPLAN_KEPT := --kept-die 82.350 --start-area 3729.6

TILE_SYNTH_FALLBACK := $(TILE_STANDARD)/synth.v flow/ical_tile/floorplan_size.py

# The flow's sessions take the reference register of the port budgets at
# the slow corner alone, as sign-off does at that corner (run record
# base_02). make reference-check compares the two registers' arrivals.
TILE_PORT_REFERENCE := slow
TILE_FLOW        += PORT_REFERENCE_CORNER=$(TILE_PORT_REFERENCE)
FLOORPLAN_SETTINGS += TILE_PORT_REFERENCE

$(TILE_KEYS)/synth.key: $(TILE_STANDARD)/synth.v
$(TILE_STANDARD)/synth.v: FORCE
	$(MAKE) --no-print-directory GRADE=standard synth-tile

$(TILE_BUILD)/synth.v: $(TILE_KEYS)/synth.key
	$(forget_key)
	$(call synthesize,$(TILE),$(TILE_SOURCES),$(TILE_SDC),$(TILE_OWN_SYNTH)/synth.v,$(TILE_OWN_SYNTH),$(TILE_OWN_SYNTH)/stages)
	rm -rf $(TILE_BUILD)/synth
	python3 flow/ical_tile/floorplan_size.py --netlist $(TILE_OWN_SYNTH)/synth.v --liberty $(SLOW_LIBERTY) \
	  --scan-map "$(SCAN_FLOP_MAP)" --utilization $(TILE_UTILIZATION) --margin $(TILE_MARGIN) \
	  --core-side $(TILE_KEPT_CORE) --output $(TILE_OWN_SYNTH)/floorplan.mk \
	  > $(TILE_OWN_SYNTH)/area.txt; status=$$?; cat $(TILE_OWN_SYNTH)/area.txt; \
	if [ $$status = 0 ]; then cp -r $(TILE_OWN_SYNTH) $(TILE_BUILD)/synth; \
	elif [ $$status = 3 ]; then echo "synthesis at $(CLK_PERIOD_PS) ps not taken: the tile starts from $(TILE_STANDARD)/synth.v" \
	  | tee -a $(TILE_OWN_SYNTH)/area.txt; cp -r $(TILE_STANDARD)/synth $(TILE_BUILD)/synth; \
	  cp $(TILE_STANDARD)/synth.v $(TILE_BUILD)/synth/synth.v; \
	else exit $$status; fi
	cp $(TILE_BUILD)/synth/synth.v $@
	$(record_key)
endif

synth-tile: $(TILE_BUILD)/synth.v

# Floorplan: outline from the netlist, scan swap, taps and power grid
$(TILE_KEYS)/floorplan.key: FORCE | $(TILE_BUILD)/synth.v
	$(call stage_key,$(TILE_KEYS)/synth.key flow/ical_tile/floorplan_size.py $(TILE_SDC) $(FLOORPLAN_HOOKS),\
	  $(FLOORPLAN_SETTINGS))

$(TILE_BUILD)/floorplan.mk $(TILE_RESULTS)/2_floorplan.odb &: $(TILE_KEYS)/floorplan.key
	$(forget_key)
	python3 flow/ical_tile/floorplan_size.py --netlist $(TILE_BUILD)/synth.v --liberty $(SLOW_LIBERTY) \
	  --scan-map "$(SCAN_FLOP_MAP)" --utilization $(TILE_UTILIZATION) \
	  --margin $(TILE_MARGIN) $(TILE_FLOORPLAN_CORE) --output $(TILE_BUILD)/floorplan.mk
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_FLOW_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) SYNTH_NETLIST_FILES=$(TILE_BUILD)/synth.v do-1_synth do-floorplan
	$(record_key)

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb

# Placement: first placement, chain stitching, pins, timing-driven placement,
# setup repair and the checks of place_report.tcl
$(TILE_KEYS)/place.key: FORCE | $(TILE_RESULTS)/2_floorplan.odb
	$(call stage_key,$(TILE_KEYS)/floorplan.key $(PLACE_HOOKS))

$(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/placed.def &: $(TILE_KEYS)/place.key
	$(forget_key)
	$(TILE_FLOW) do-place
	cp $(TILE_RESULTS)/3_place.def $(TILE_BUILD)/placed.def
	$(record_key)

place-tile: $(TILE_BUILD)/placed.def
	@cat $(TILE_REPORTS)/place_checks.txt

# Clock tree
$(TILE_KEYS)/cts.key: FORCE | $(TILE_RESULTS)/3_place.odb
	$(call stage_key,$(TILE_KEYS)/place.key $(CTS_HOOKS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_KEYS)/cts.key
	$(forget_key)
	$(TILE_FLOW) do-cts
	@$(call unmatched_constraints,$(TILE_LOGS)/4_1_cts.log)
	$(record_key)

# Routing
$(TILE_KEYS)/route.key: FORCE | $(TILE_RESULTS)/4_cts.odb
	$(call stage_key,$(TILE_KEYS)/cts.key)

$(TILE_RESULTS)/5_route.odb: $(TILE_KEYS)/route.key
	$(forget_key)
	$(TILE_FLOW) do-route
	$(record_key)

route-tile: $(TILE_RESULTS)/5_route.odb

# Fill, final report and the GDS merge
$(TILE_KEYS)/final.key: FORCE | $(TILE_RESULTS)/5_route.odb
	$(call stage_key,$(TILE_KEYS)/route.key)

$(TILE_RESULTS)/6_final.gds: $(TILE_KEYS)/final.key
	$(forget_key)
	$(TILE_FLOW) do-finish do-gds
	$(record_key)

final-tile: $(TILE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Views for the top: LEF, and Liberty at SS, TT and FF, a session a corner
# ----------------------------------------------------------------------------
# The Liberty views read sign-off's extraction of each corner, from a run of
# the sign-off command's parasitics check alone, so that the top is laid out
# and signed off against the delays that sign-off gives the tile. views.tcl
# reads the parasitics beside the layout, so each session gets a folder of
# its own that links the layout and the corner's extraction. The sessions
# write raw views, and the final ones are padded where a raw view reads a
# port better than the routed tile (view_margin, under the view check).
TILE_VIEWS       := $(TILE_BUILD)/views
TILE_RAW_VIEWS   := $(TILE_VIEWS)/raw
TILE_VIEW_SDC    := $(TILE_VIEWS)/$(TILE)_views.sdc
VIEW_SCRIPTS     := scripts/view_check.py scripts/view_check.tcl scripts/view_margin.py
TILE_EXTRACTION  := $(TILE_BUILD)/extraction
TILE_EXTRACT_J   := 4
tile_view_spef    = $(TILE_EXTRACTION)/parasitics/$(1).spef
tile_view_run     = mkdir -p $(TILE_RAW_VIEWS)/$(1) && \
                    ln -sf $(abspath $(TILE_RESULTS)/6_final.odb) $(TILE_RAW_VIEWS)/$(1)/6_final.odb && \
                    ln -sf $(abspath $(call tile_view_spef,$(1))) $(TILE_RAW_VIEWS)/$(1)/6_final.spef && \
                    $(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/common/views.tcl) \
                    RESULTS_DIR=$(abspath $(TILE_RAW_VIEWS)/$(1)) VIEWS_DIR=$(abspath $(TILE_RAW_VIEWS)) \
                    VIEWS_SDC=$(abspath $(TILE_VIEW_SDC))

TILE_EXTRACTED    = $(foreach corner,SS TT FF,$(call tile_view_spef,$(corner)))

$(TILE_KEYS)/extraction.key: FORCE | $(TILE_RESULTS)/6_final.gds
	$(call stage_key,$(TILE_KEYS)/final.key $(TILE_SIGNOFF) signoff/$(TILE_NAME).limits.toml,TILE_EXTRACT_J)

$(TILE_EXTRACTED) &: $(TILE_KEYS)/extraction.key
	$(forget_key)
	signoff run $(TILE_SIGNOFF) --only parasitics -j $(TILE_EXTRACT_J) --out $(TILE_EXTRACTION)
	@for spef in $(TILE_EXTRACTED); do test -s $$spef || \
	  { echo "FAIL no extraction $$spef in $(TILE_EXTRACTION)"; exit 1; }; done
	$(record_key)

# The views' constraints are derived like a key, rewritten only when their
# content changes, and the keys of the corners read them.
$(TILE_VIEW_SDC): FORCE
	+@mkdir -p $(@D) && grep -v '^\s*set_driving_cell' $(TILE_SDC) > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TILE_KEYS)/views_%.key: FORCE | $(TILE_EXTRACTED) $(TILE_VIEW_SDC)
	$(call stage_key,$(TILE_KEYS)/extraction.key $(TILE_VIEW_SDC) flow/common/views.tcl)

$(TILE_RAW_VIEWS)/$(TILE)_ss.lib $(TILE_RAW_VIEWS)/$(TILE).lef &: $(TILE_KEYS)/views_SS.key
	$(forget_key)
	$(call tile_view_run,SS) RUN_LOG_NAME_STEM=views_ss CORNERS=slow VIEW_NAME=ss
	$(record_key)

$(TILE_RAW_VIEWS)/$(TILE)_tt.lib: $(TILE_KEYS)/views_TT.key
	$(forget_key)
	$(call tile_view_run,TT) RUN_LOG_NAME_STEM=views_tt CORNERS=typical VIEW_NAME=tt
	$(record_key)

$(TILE_RAW_VIEWS)/$(TILE)_ff.lib: $(TILE_KEYS)/views_FF.key
	$(forget_key)
	$(call tile_view_run,FF) RUN_LOG_NAME_STEM=views_ff CORNERS=fast VIEW_NAME=ff
	$(record_key)

# Final views: setup binds at SS and TT, hold at FF
$(TILE_KEYS)/margin_%.key: FORCE | $(TILE_RAW_VIEWS)/$(TILE)_ss.lib $(TILE_RAW_VIEWS)/$(TILE)_tt.lib \
                                   $(TILE_RAW_VIEWS)/$(TILE)_ff.lib
	$(call stage_key,$(TILE_KEYS)/views_$*.key $(VIEW_SCRIPTS) $(TILE_SDC))

$(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE).lef &: $(TILE_KEYS)/margin_SS.key
	$(forget_key)
	cp $(TILE_RAW_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).lef
	$(call view_margin,TILE,SS,setup,$(TILE_RAW_VIEWS)/$(TILE)_ss.lib,$(TILE_RAW_VIEWS)/margin_SS,$(TILE_VIEWS)/$(TILE)_ss.lib)
	$(record_key)

$(TILE_VIEWS)/$(TILE)_tt.lib: $(TILE_KEYS)/margin_TT.key
	$(forget_key)
	$(call view_margin,TILE,TT,setup,$(TILE_RAW_VIEWS)/$(TILE)_tt.lib,$(TILE_RAW_VIEWS)/margin_TT,$@)
	$(record_key)

$(TILE_VIEWS)/$(TILE)_ff.lib: $(TILE_KEYS)/margin_FF.key
	$(forget_key)
	$(call view_margin,TILE,FF,hold,$(TILE_RAW_VIEWS)/$(TILE)_ff.lib,$(TILE_RAW_VIEWS)/margin_FF,$@)
	$(record_key)

views-tile: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
            $(TILE_VIEWS)/$(TILE)_ff.lib

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The gate of CI: no unconstrained endpoint, no unclocked register, no
# constraint that matches nothing, no illegal placement, no open supply,
# and SLVT within its share of the cells.
SLVT_LIMIT_PCT   := 32

place-checks-tile: $(TILE_BUILD)/placed.def
	@awk '/^(unconstrained_endpoints|unclocked_registers|combinational_loops|generated_clocks|placement_violations|unconnected_supply_pins) / \
	      { if ($$2 != 0) { print "FAIL " $$0; bad = 1 } else print "ok   " $$0 } \
	      /^vt_SL_pct / { if ($$2 > $(SLVT_LIMIT_PCT)) { print "FAIL " $$0; bad = 1 } else print "ok   " $$0 } \
	      END { exit bad }' $(TILE_REPORTS)/place_checks.txt
	@$(call unmatched_constraints,$(TILE_LOGS)/1_synth.log)

check-floorplan-tile: $(TILE_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/placed.def \
	  --config flow/ical_tile/config.mk --floorplan $(TILE_BUILD)/floorplan.mk \
	  --lef $(PLATFORM_LEF) $(TILE_FLOORPLAN_KEPT)

check-final-tile: $(TILE_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(TILE_RESULTS)/6_final.def \
	  --config flow/ical_tile/config.mk --floorplan $(TILE_BUILD)/floorplan.mk \
	  --lef $(PLATFORM_LEF) $(TILE_FLOORPLAN_KEPT)

early-tile: $(TILE_BUILD)/placed.def
	signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/placed.def

# Equivalence of the last netlist to the RTL, scan held off; the placed one
# by default, the final one with TILE_EQUIV_STAGE=final
TILE_EQUIV_STAGE ?= place
TILE_EQUIV_NETLIST := $(if $(filter final,$(TILE_EQUIV_STAGE)),$(TILE_RESULTS)/6_final.v,$(TILE_RESULTS)/3_place.v)

equiv-tile: $(TILE_BUILD)/placed.def
	$(call prove,$(TILE),$(TILE_SOURCES),$(TILE_EQUIV_NETLIST),$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv)

ci-flow: place-checks-tile check-floorplan-tile early-tile equiv-tile

# A script of your own in a layout session of the tile's flow:
# make tile-run SCRIPT=file.tcl
tile-run:
	$(TILE_FLOW) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
include flow/ical_top/top.mk
include flow/common/spares.mk
include flow/ical_top/eco1.mk
include flow/ical_top/eco2.mk
include flow/common/units.mk

# ----------------------------------------------------------------------------
# Design files of the fast grade
# ----------------------------------------------------------------------------
# Copies of the standard grade's design files at the grade's clock, the top's
# from ECO 1's patched sources, rewritten only when their content changes.
GRADE_DESIGNS    := $(TILE_BUILD)/design.json $(TOP_BUILD)/design.json

.PHONY: designs

ifeq ($(GRADE),fast)
grade_design      = +@mkdir -p $(@D) && python3 scripts/grade_design.py --design $(1) \
                    --period-ps $(CLK_PERIOD_PS) --output $@.new > /dev/null && \
                    { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(TILE_BUILD)/design.json: FORCE
	$(call grade_design,designs/$(TILE).json)

$(TOP_BUILD)/design.json: FORCE | $(BASE_SOURCE)/design.json
	$(call grade_design,$(BASE_SOURCE)/design.json)

designs: $(GRADE_DESIGNS)

# The tile's extraction is a sign-off run, which reads the design file
$(TILE_KEYS)/extraction.key: | $(TILE_BUILD)/design.json
else
designs:
endif

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# A four-state reset check of the RTL, and a scan shift through every chain
# of the placed netlists. Each prints PASS or FAIL and stops make on a FAIL.
include tools/checks.mk

CHECKS_DIR        ?= build/checks$(GRADE_SUFFIX)

.PHONY: check-reset check-scan-tile check-scan-top

# Reset check: both reset pins low for their minimum from the unknown start,
# in cycles of their own clocks (fab_rst_n from the interface specification, section 5.1)
RESET_SOURCES     ?= $(TILE_PACKAGES) $(filter-out $(TILE_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
                     tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/ical_reset_tb.sv
RESET_CLK_CYCLES  := 5
RESET_FAB_CYCLES := 3

check-reset:
	mkdir -p $(CHECKS_DIR)/reset
	printf '%s\n' $(RESET_SOURCES) > $(CHECKS_DIR)/reset/files.f
	$(call simulate_rtl,$(CHECKS_DIR)/reset/files.f,ical_reset_tb,$(CHECKS_DIR)/reset/run.log,\
	  +cmp_reset_cycles=$(RESET_CLK_CYCLES) +fab_reset_cycles=$(RESET_FAB_CYCLES),RESET CHECK PASS)

# Scan shift: the chains are traced in the netlist, then shifted through in
# simulation with the lengths and inversions of the trace. The cell models
# cover the RVT cells alone, so the copies take every threshold onto them.
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/3_place.v
SCAN_TOP_NETLIST  ?= $(TOP_RESULTS)/3_place.v
SCAN_LEF          := $(PLATFORM_LEF) $(TOP_SRAM_LEF)
TO_RVT            := s/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /

check-scan-tile: $(TILE_BUILD)/placed.def
	mkdir -p $(CHECKS_DIR)/scan_tile
	python3 scripts/scan_chains.py --netlist $(SCAN_TILE_NETLIST) --lef $(SCAN_LEF) \
	  --chains 4 --balanced --expect $(CHECKS_DIR)/scan_tile/chains.hex
	sed -E '$(TO_RVT)' $(SCAN_TILE_NETLIST) > $(CHECKS_DIR)/scan_tile/ical_tile.v
	$(call simulate_netlist,$(CHECKS_DIR)/scan_tile/ical_tile.v tb/ical_scan_tb.sv,ical_scan_tb,\
	  $(CHECKS_DIR)/scan_tile/run.log,TOP_LEVEL=0,+chains=$(CHECKS_DIR)/scan_tile/chains.hex,SCAN SHIFT PASS)

check-scan-top: $(TILE_BUILD)/placed.def $(TOP_BUILD)/placed.def
	mkdir -p $(CHECKS_DIR)/scan_top
	python3 scripts/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --lef $(SCAN_LEF) \
	  --block $(TILE)=$(SCAN_TILE_NETLIST):4 --chains 32 --expect $(CHECKS_DIR)/scan_top/chains.hex
	sed -E '$(TO_RVT)' $(SCAN_TILE_NETLIST) > $(CHECKS_DIR)/scan_top/ical_tile.v
	sed -E '$(TO_RVT)' $(SCAN_TOP_NETLIST) > $(CHECKS_DIR)/scan_top/ical_top.v
	$(call simulate_netlist,$(CHECKS_DIR)/scan_top/ical_tile.v $(CHECKS_DIR)/scan_top/ical_top.v \
	  tb/models/fakeram_256x64.sv tb/ical_scan_tb.sv,ical_scan_tb,$(CHECKS_DIR)/scan_top/run.log,\
	  TOP_LEVEL=1,+chains=$(CHECKS_DIR)/scan_top/chains.hex,SCAN SHIFT PASS)

# ============================================================================
# Target checks
# ============================================================================
# The targets of the requirements that the sign-off command does not measure,
# on the final data of both levels. TARGET_DATA picks the data: flow (the
# layout results, with the ECO layout of the top, the default), signoff (the
# netlists and parasitics that sign-off writes after a whole run of each
# level), or placed (the placed top with the final tile, no top parasitics
# and ideal clocks; estimates only).
include tools/targets.mk

.PHONY: target-checks flat-margin flat-timing flat-timing-signoff-timer clock-flat slvt-share outline-check ir-combined m7-share \
        capture-crossings \
        view-check view-check-tile view-check-top

TARGETS_DIR      ?= build/targets$(GRADE_SUFFIX)
TARGET_DATA      ?= flow
TARGET_TILES     := 8
TARGET_MEMORIES  := 8
TARGET_PERIOD    := $(CLK_PERIOD_PS)
SLVT_LIMIT       := 32
IR_LIMIT         := 3
IR_SUPPLY        := 0.70
M7_SHARE         := 1/3

# Data of each level
ifeq ($(TARGET_DATA),signoff)
TARGET_TOP_NETLIST  ?= build/signoff/$(TOP_SIGNOFF_NAME)/layout/final.v
TARGET_TILE_NETLIST ?= build/signoff/$(TILE_NAME)/layout/final.v
TARGET_TOP_DEF      ?= build/signoff/$(TOP_SIGNOFF_NAME)/layout/final.def
TARGET_TILE_DEF     ?= build/signoff/$(TILE_NAME)/layout/final.def
top_spef             = build/signoff/$(TOP_SIGNOFF_NAME)/parasitics/$(1).spef
tile_spef            = build/signoff/$(TILE_NAME)/parasitics/$(1).spef
else ifeq ($(TARGET_DATA),placed)
TARGET_TOP_NETLIST  ?= $(TOP_RESULTS)/3_place.v
TARGET_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TARGET_TOP_DEF      ?= $(TOP_RESULTS)/3_place.def
TARGET_TILE_DEF     ?= $(TILE_RESULTS)/6_final.def
top_spef             = none
tile_spef            = $(TILE_RESULTS)/6_final.spef
FLAT_CLOCKS         := ideal
FLAT_ESTIMATE       := --estimate
else ifeq ($(TARGET_DATA),flow)
TARGET_TOP_NETLIST  ?= $(TOP_LAYOUT)/6_final.v
TARGET_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TARGET_TOP_DEF      ?= $(TOP_LAYOUT)/6_final.def
TARGET_TILE_DEF     ?= $(TILE_RESULTS)/6_final.def
top_spef             = $(TOP_LAYOUT)/6_final.spef
tile_spef            = $(TILE_RESULTS)/6_final.spef
else
$(error TARGET_DATA is flow, signoff or placed, not $(TARGET_DATA))
endif
FLAT_CLOCKS      ?= propagated
IR_TOP_FOLDER    ?= build/signoff/$(TOP_SIGNOFF_NAME)/ir
IR_TILE_FOLDER   ?= build/signoff/$(TILE_NAME)/ir

# Libraries of each corner; the memory has a typical view alone
FLAT_LIBERTY_SS  := $(SLOW_LIBERTY) $(TOP_SRAM_LIB)
FLAT_LIBERTY_FF  := $(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIB)

# A session of a flat script at one corner, in the layout tool's timer or
# in TIMER: $(call flat_session,SCRIPT,CORNER,NAME[,SETTINGS[,TIMER]]).
# The old report goes first, so that a failed session leaves none behind.
define flat_session
rm -f $(TARGETS_DIR)/$(3)_$(2).rpt
$(4) FLAT_CORNER=$(2) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_TOP_NETLIST=$(TARGET_TOP_NETLIST) \
FLAT_BLOCK_NETLIST=$(TARGET_TILE_NETLIST) FLAT_TOP_SPEF=$(call top_spef,$(2)) \
FLAT_BLOCK_SPEF=$(call tile_spef,$(2)) FLAT_SDC=$(TOP_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) \
FLAT_REPORT=$(TARGETS_DIR)/$(3)_$(2).rpt $(call $(or $(5),run_timer),$(1),$(TARGETS_DIR)/$(3)_$(2).log)
endef

target-checks: flat-timing clock-flat slvt-share outline-check ir-combined m7-share capture-crossings

# Step enable, bin broadcast and commit strobe, flat at SS and FF
flat-timing:
	mkdir -p $(TARGETS_DIR)
	$(call flat_session,scripts/flat_timing.tcl,SS,flat_timing)
	$(call flat_session,scripts/flat_timing.tcl,FF,flat_timing)
	python3 scripts/flat_timing.py $(TARGETS_DIR)/flat_timing_SS.rpt $(TARGETS_DIR)/flat_timing_FF.rpt \
	  --corners SS FF --blocks $(TARGET_TILES) --memories $(TARGET_MEMORIES) --period $(TARGET_PERIOD) \
	  $(FLAT_ESTIMATE)

# The same in the sign-off command's timer, which has no term for inputs
# that switch together: a cross-check of the figures above, run by hand
# (run record fast_04)
flat-timing-signoff-timer:
	mkdir -p $(TARGETS_DIR)
	$(call flat_session,scripts/flat_timing.tcl,SS,flat_timing_signoff_timer,FLAT_LINK=,run_view_timer)
	$(call flat_session,scripts/flat_timing.tcl,FF,flat_timing_signoff_timer,FLAT_LINK=,run_view_timer)
	python3 scripts/flat_timing.py $(TARGETS_DIR)/flat_timing_signoff_timer_SS.rpt \
	  $(TARGETS_DIR)/flat_timing_signoff_timer_FF.rpt \
	  --corners SS FF --blocks $(TARGET_TILES) --memories $(TARGET_MEMORIES) --period $(TARGET_PERIOD) \
	  $(FLAT_ESTIMATE)

# Register slack of the tiles alone and timed flat, at SS and FF: the loss
# that the tile's repair margins cover (specification, section 7.5). The
# margins bind setup at SS and hold at FF; hold at SS is judged by its flat
# slack alone.
include flow/ical_tile/margins.mk
unexport SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ACCUMULATOR_SETUP_EXTRA ACCUMULATOR_HOLD_EXTRA GRADIENT_HOLD_EXTRA
MARGIN_WINDOW    ?= 150
MARGIN_BLOCK     := MARGIN_VIEW=block MARGIN_BLOCK_SDC=$(TILE_SDC) MARGIN_WINDOW=$(MARGIN_WINDOW)
MARGIN_FLAT      := MARGIN_VIEW=flat MARGIN_BLOCK_SDC=$(TILE_SDC) MARGIN_WINDOW=$(MARGIN_WINDOW)
ACCUMULATOR_ENDS := u_engine\.(addend_1|sum)\[
GRADIENT_ENDS    := u_gradient\.(total|arrivals|fresh|group_done)
MARGIN_CLASSES   := $(if $(GRADIENT_HOLD_EXTRA),--class gradient '$(GRADIENT_ENDS)' $(SETUP_SLACK_MARGIN) $(GRADIENT_HOLD_MARGIN))

flat-margin:
	mkdir -p $(TARGETS_DIR)
	$(call flat_session,scripts/flat_margin.tcl,SS,flat_margin_block,$(MARGIN_BLOCK))
	$(call flat_session,scripts/flat_margin.tcl,SS,flat_margin_flat,$(MARGIN_FLAT))
	$(call flat_session,scripts/flat_margin.tcl,FF,flat_margin_block,$(MARGIN_BLOCK))
	$(call flat_session,scripts/flat_margin.tcl,FF,flat_margin_flat,$(MARGIN_FLAT))
	python3 scripts/flat_margin.py \
	  --block $(TARGETS_DIR)/flat_margin_block_SS.rpt $(TARGETS_DIR)/flat_margin_block_FF.rpt \
	  --flat $(TARGETS_DIR)/flat_margin_flat_SS.rpt $(TARGETS_DIR)/flat_margin_flat_FF.rpt \
	  --accumulator '$(ACCUMULATOR_ENDS)' $(MARGIN_CLASSES) --margin setup $(SETUP_SLACK_MARGIN) $(ACCUMULATOR_SETUP_MARGIN) \
	  --margin hold $(HOLD_SLACK_MARGIN) $(ACCUMULATOR_HOLD_MARGIN) --bind SS:setup FF:hold

# Scan capture endpoints across the clocks, flat, in mode shift with
# scan_en held at 0 (integration notes, section 6)
CAPTURE_REPORT   := $(TARGETS_DIR)/capture_crossings.rpt

capture-crossings:
	mkdir -p $(TARGETS_DIR)
	rm -f $(CAPTURE_REPORT)
	CAPTURE_LIBERTY="$(FLAT_LIBERTY_SS)" CAPTURE_TOP_NETLIST=$(TARGET_TOP_NETLIST) \
	  CAPTURE_BLOCK_NETLIST=$(TARGET_TILE_NETLIST) CAPTURE_SDC=$(TOP_SHIFT_SDC) CAPTURE_REPORT=$(CAPTURE_REPORT) \
	  $(call run_timer,scripts/capture_crossings.tcl,$(TARGETS_DIR)/capture_crossings.log)
	python3 scripts/capture_crossings.py $(CAPTURE_REPORT) --blocks $(TARGET_TILES)

# Insertion delay and skew over the registers of both levels
clock-flat:
	mkdir -p $(TARGETS_DIR)
	$(call flat_session,scripts/clock_flat.tcl,SS,clock_flat)
	$(call flat_session,scripts/clock_flat.tcl,FF,clock_flat)
	python3 scripts/clock_flat.py $(TARGETS_DIR)/clock_flat_SS.rpt $(TARGETS_DIR)/clock_flat_FF.rpt \
	  --corners SS FF --blocks $(TARGET_TILES) --memories $(TARGET_MEMORIES)

slvt-share:
	python3 scripts/slvt_share.py --top-netlist $(TARGET_TOP_NETLIST) --top $(TOP) \
	  --block-netlist $(TARGET_TILE_NETLIST) --block $(TILE) --copies $(TARGET_TILES) \
	  --macros $(notdir $(basename $(TOP_SRAM_LEF))) --limit $(SLVT_LIMIT)

# The tile abstract is the one that the top was laid out with
outline-check:
	python3 scripts/outline_check.py --top-def $(TARGET_TOP_DEF) --tile-def $(TARGET_TILE_DEF) \
	  --tile $(TILE) --copies $(TARGET_TILES) --lef $(PLATFORM_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)

# The drop files of both levels' sign-off runs
ir-combined:
	python3 scripts/ir_combined.py --top $(IR_TOP_FOLDER) --tile $(IR_TILE_FOLDER) \
	  --supply $(IR_SUPPLY) --instances 'u_tile*' --copies $(TARGET_TILES) --limit $(IR_LIMIT)

m7-share:
	python3 scripts/m7_share.py --def $(TARGET_TOP_DEF) --lef $(TOP_TECH_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF) \
	  --share $(M7_SHARE)

# The hand-off views of each level against its routed layout: the pins of
# the LEF and Liberty views, and the setup and hold slack of every port from
# the Liberty view of each corner against those of the routed level on
# sign-off's parasitics, within the limits in ps that run record top_10
# derives. The raw views leave out the timer's term for inputs that switch
# together, which read fabric inputs of the top up to 8.2 ps better than the
# layout (run record top_11), so the final views are padded by what each
# raw view reads better (run record top_12). The top's reset pins are bounded
# by a maximum delay that ignores clock latency, which a Liberty check cannot
# carry: they are shown, not judged, and not padded. The tile's view reads
# the setup of cfg_we 9.6 to 10.4 ps worse than the layout, for a reason not
# found; pessimism is safe for the top, so that port alone may lie 12 ps
# below.
VIEW_DIR         ?= build/view_check$(GRADE_SUFFIX)
VIEW_PESSIMISM   := 5
VIEW_OPTIMISM    := 5
VIEW_SIGNOFF     := 2
FLAT_LIBERTY_TT  := $(subst _SS_,_TT_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIB)

# Data of each level
VIEW_TOP_LEF     ?= $(TOP_VIEWS)/$(TOP).lef
VIEW_TOP_LIB     ?= $(TOP_VIEWS)/$(TOP)
VIEW_TOP_NETLIST ?= $(TOP_LAYOUT)/6_final.v
VIEW_TOP_DEF     ?= $(TOP_LAYOUT)/6_final.def
VIEW_TOP_SPEF     = build/signoff/$(TOP_SIGNOFF_NAME)/parasitics/$(1).spef
VIEW_TOP_SIGNOFF  = $(TOP_SIGNOFF_NAME)
VIEW_TOP_INSIDE   = $(TOP_TILE_LIB_$(1))
VIEW_TOP_SDC     := $(TOP_SDC)
VIEW_TOP_RESETS  := rst_n fab_rst_n
VIEW_TOP_PESSIMISTIC :=
VIEW_TOP_PINS    := --tracks M7 --tech-lef $(TOP_TECH_LEF)
VIEW_TILE_LEF    ?= $(TILE_VIEWS)/$(TILE).lef
VIEW_TILE_LIB    ?= $(TILE_VIEWS)/$(TILE)
VIEW_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
VIEW_TILE_DEF    ?= $(TILE_RESULTS)/6_final.def
VIEW_TILE_SPEF    = $(call tile_view_spef,$(1))
VIEW_TILE_SIGNOFF := $(TILE_NAME)
VIEW_TILE_INSIDE  =
VIEW_TILE_SDC    := $(TILE_SDC)
VIEW_TILE_RESETS :=
VIEW_TILE_PESSIMISTIC := cfg_we=12
VIEW_TILE_PINS   :=

view_routed       = VIEW_NETLIST=$(VIEW_$(1)_NETLIST) VIEW_DESIGN=$($(1)) \
                    VIEW_LIBERTY="$(FLAT_LIBERTY_$(2)) $(call VIEW_$(1)_INSIDE,$(2))" \
                    VIEW_SPEF=$(call VIEW_$(1)_SPEF,$(2))
view_model        = VIEW_NETLIST=$(3)/wrapper.v VIEW_DESIGN=$($(1))_wrapper VIEW_MODEL=$($(1)) \
                    VIEW_LIBERTY="$(FLAT_LIBERTY_$(2)) $(4)"
view_session      = VIEW_SESSION=$(1) VIEW_CORNER=$(2) VIEW_REPORT=$(3)/$(1)_$(2).rpt $(4) \
                    $(call $(or $(5),run_timer),scripts/view_check.tcl,$(3)/$(1)_$(2).log)

# Port slacks of the routed level and of one Liberty view at a corner, in
# the layout tool's timer or in the one named by TIMER (run_view_timer for
# the hand-off check, which compares them with sign-off's):
# $(call view_sessions,LEVEL,CORNER,FOLDER,LIBERTY[,CONSTRAINTS[,TIMER]])
define view_sessions
$(call view_session,measure,$(2),$(3),$(call view_routed,$(1),$(2)) VIEW_SDC=$(or $(5),$(VIEW_$(1)_SDC)) \
  VIEW_SDC_OUT=$(3)/measure_$(2).sdc,$(6))
python3 scripts/view_check.py sdc --report $(3)/measure_$(2).rpt --sdc $(3)/measure_$(2).sdc \
  --output $(3)/numeric_$(2).sdc
$(call view_session,layout,$(2),$(3),$(call view_routed,$(1),$(2)) VIEW_SDC=$(3)/numeric_$(2).sdc,$(6))
$(call view_session,model,$(2),$(3),$(call view_model,$(1),$(2),$(3),$(4)) VIEW_SDC=$(3)/numeric_$(2).sdc,$(6))
endef

# Final view of a corner, padded where the raw view is optimistic:
# $(call view_margin,LEVEL,CORNER,BINDING CHECK,RAW VIEW,FOLDER,FINAL VIEW)
define view_margin
rm -rf $(5) && mkdir -p $(5)
python3 scripts/view_check.py wrapper --design $($(1)) --netlist $(VIEW_$(1)_NETLIST) --output $(5)/wrapper.v
$(call view_sessions,$(1),$(2),$(5),$(4))
python3 scripts/view_margin.py --liberty $(4) --layout $(5)/layout_$(2).rpt --model $(5)/model_$(2).rpt \
  --sdc $(5)/numeric_$(2).sdc --binds $(3) --unpadded $(VIEW_$(1)_RESETS) --output $(6)
endef

# The level's constraints with the reference registers of its sign-off run
# in place of the layout tool's own pick, so that the check's sessions and
# sign-off count the port budgets from the same register:
# $(call view_reference,LEVEL,CORNER,FOLDER)
define view_reference
python3 scripts/view_check.py reference --signoff build/signoff/$(VIEW_$(1)_SIGNOFF)/timing/func/$(2)/sta.tsv \
  --output $(3)/reference_$(2).tcl
sed 's#^source /opt/signoff/sdc.tcl$$#&\nsource $(abspath $(3))/reference_$(2).tcl#' $(VIEW_$(1)_SDC) \
  > $(3)/constraints_$(2).sdc
grep -q 'reference_$(2).tcl' $(3)/constraints_$(2).sdc
endef

# $(call view_check,LEVEL,FOLDER)
define view_check
rm -rf $(2) && mkdir -p $(2)
python3 scripts/view_check.py pins --design $($(1)) --lef $(VIEW_$(1)_LEF) --def $(VIEW_$(1)_DEF) \
  --liberty $(VIEW_$(1)_LIB)_ss.lib $(VIEW_$(1)_LIB)_tt.lib $(VIEW_$(1)_LIB)_ff.lib \
  --netlist $(VIEW_$(1)_NETLIST) $(VIEW_$(1)_PINS) --wrapper $(2)/wrapper.v
$(foreach corner,SS TT FF,$(call view_reference,$(1),$(corner),$(2))
)
mkdir -p $(2)/signoff_timer && cp $(2)/wrapper.v $(2)/signoff_timer/wrapper.v
$(call view_sessions,$(1),SS,$(2),$(VIEW_$(1)_LIB)_ss.lib,$(2)/constraints_SS.sdc)
$(call view_sessions,$(1),TT,$(2),$(VIEW_$(1)_LIB)_tt.lib,$(2)/constraints_TT.sdc)
$(call view_sessions,$(1),FF,$(2),$(VIEW_$(1)_LIB)_ff.lib,$(2)/constraints_FF.sdc)
$(call view_sessions,$(1),SS,$(2)/signoff_timer,$(VIEW_$(1)_LIB)_ss.lib,$(2)/constraints_SS.sdc,run_view_timer)
$(call view_sessions,$(1),TT,$(2)/signoff_timer,$(VIEW_$(1)_LIB)_tt.lib,$(2)/constraints_TT.sdc,run_view_timer)
$(call view_sessions,$(1),FF,$(2)/signoff_timer,$(VIEW_$(1)_LIB)_ff.lib,$(2)/constraints_FF.sdc,run_view_timer)
python3 scripts/view_check.py timing --corners SS TT FF \
  --layout $(2)/layout_SS.rpt $(2)/layout_TT.rpt $(2)/layout_FF.rpt \
  --model $(2)/model_SS.rpt $(2)/model_TT.rpt $(2)/model_FF.rpt \
  --timer-layout $(2)/signoff_timer/layout_SS.rpt $(2)/signoff_timer/layout_TT.rpt $(2)/signoff_timer/layout_FF.rpt \
  --timer-model $(2)/signoff_timer/model_SS.rpt $(2)/signoff_timer/model_TT.rpt $(2)/signoff_timer/model_FF.rpt \
  --pessimism $(VIEW_PESSIMISM) --pessimistic $(VIEW_$(1)_PESSIMISTIC) --optimism $(VIEW_OPTIMISM) \
  --asynchronous $(VIEW_$(1)_RESETS) \
  --signoff-tolerance $(VIEW_SIGNOFF) \
  --signoff build/signoff/$(VIEW_$(1)_SIGNOFF)/timing/func/SS/sta.tsv \
  build/signoff/$(VIEW_$(1)_SIGNOFF)/timing/func/FF/sta.tsv
endef

view-check: view-check-tile view-check-top

view-check-tile: views-tile
	$(call view_check,TILE,$(VIEW_DIR)/$(TILE))

view-check-top: views-top
	$(call view_check,TOP,$(VIEW_DIR)/$(TOP))
include ci.mk
include handoff.mk
include flow/common/own_checks_spares.mk

# ----------------------------------------------------------------------------
# Reference register of the port budgets
# ----------------------------------------------------------------------------
# The register that sign-off takes at the slow corner and the one that the
# flow takes, timed in a session of the flow on the final tile. Passes when
# their arrivals at that corner differ by REFERENCE_LIMIT_PS at most.
REFERENCE_STA      ?= build/signoff/$(TILE_NAME)/timing/func/SS/sta.tsv
REFERENCE_LIMIT_PS := 1.0

.PHONY: reference-check

reference-check:
	@pins=$$(grep -o -P '\-reference_pin\tpins:\S+' $(REFERENCE_STA) | sort -u | cut -d: -f2-); \
	  test $$(echo "$$pins" | grep -c .) -eq 1 || { echo "FAIL $(REFERENCE_STA): no single reference register"; exit 1; }; \
	  $(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/common/reference_check.tcl) RUN_LOG_NAME_STEM=reference_check \
	    REFERENCE_SIGNOFF_PIN="$$(echo "$$pins" | tr '$$' '?')" REFERENCE_LIMIT_PS=$(REFERENCE_LIMIT_PS) > /dev/null 2>&1; \
	  grep -E '^(PASS|FAIL) reference' $(TILE_LOGS)/reference_check.log || { echo "FAIL no verdict in $(TILE_LOGS)/reference_check.log"; exit 1; }; \
	  grep -q '^PASS reference' $(TILE_LOGS)/reference_check.log

# ----------------------------------------------------------------------------
# Adjacent-commit case on every top
# ----------------------------------------------------------------------------
# A host commit request swept round the loop's last commit, on release 1.1,
# ECO 1, the 9.0 GS/s base and ECO 2, each at its grade's clock. The locked
# benches of the released tops cannot take the case, so it runs here, and
# its failures on those tops stand as listed misses.
ADJACENT_DIR      := build/adjacent
ADJACENT_OFFSETS  := -1 0 1 2 3 4
ADJACENT_DESIGNS  := release11:design.json:0.941 eco1:$(ECO_SOURCE)/design.json:0.941 \
                     base:$(BASE_SOURCE)/design.json:0.888 eco2:$(ECO2_SOURCE)/design.json:0.888
ADJACENT_MODELS   := $(CELL_MODELS) tb/models/fakeram_256x64.sv

.PHONY: adjacent-check check-bad-adjacent

adjacent-check: $(ECO_SOURCE)/design.json $(BASE_SOURCE)/design.json $(ECO2_SOURCE)/design.json
	rm -rf $(ADJACENT_DIR) && mkdir -p $(ADJACENT_DIR)
	for entry in $(ADJACENT_DESIGNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; design=$${rest%%:*}; period=$${rest#*:}; \
	  python3 scripts/adjacent_check.py files --design $$design --bench bench/ical_adjacent_tb.sv \
	    --models $(ADJACENT_MODELS) --output $(ADJACENT_DIR)/$$name.f || exit 1; \
	  for offset in $(ADJACENT_OFFSETS); do \
	    $(call simulate_verdict,$(ADJACENT_DIR)/$$name.f,ical_adjacent_tb,$(ADJACENT_DIR)/$${name}_offset_$$offset.log,\
	      +first=$$offset +last=$$offset +period_ns=$$period); \
	  done; \
	done
	python3 scripts/adjacent_check.py table --logs $(ADJACENT_DIR) --misses bench/adjacent_misses.txt \
	  > $(ADJACENT_DIR)/table.txt; status=$$?; cat $(ADJACENT_DIR)/table.txt; exit $$status

# The table on the same logs with a miss left out of the list, and with a
# passing run listed as a miss: both must fail.
check-bad-adjacent:
	grep -v '^base ' bench/adjacent_misses.txt > $(ADJACENT_DIR)/misses_short.txt
	cp bench/adjacent_misses.txt $(ADJACENT_DIR)/misses_long.txt && echo 'eco2 1' >> $(ADJACENT_DIR)/misses_long.txt
	for list in short long; do \
	  python3 scripts/adjacent_check.py table --logs $(ADJACENT_DIR) --misses $(ADJACENT_DIR)/misses_$$list.txt \
	    > $(ADJACENT_DIR)/bad_$$list.txt; status=$$?; grep UNEXPECTED $(ADJACENT_DIR)/bad_$$list.txt; \
	  grep -q '^ADJACENT FAIL' $(ADJACENT_DIR)/bad_$$list.txt && test $$status -eq 1 || exit 1; \
	done
	@echo "check-bad-adjacent: PASS (both bad lists fail)"

# ----------------------------------------------------------------------------
# Mended-fault cases on the delivered and mended tops
# ----------------------------------------------------------------------------
include flow/common/mend_check.mk

# ----------------------------------------------------------------------------
# One-line RTL faults and the cases that must show them
# ----------------------------------------------------------------------------
include flow/common/fault_check.mk

# ----------------------------------------------------------------------------
# Read latency and the start of the pending set's bin words
# ----------------------------------------------------------------------------
# The figures of the interface specification, section 6, on both grades'
# delivered tops. Reads of register words and of snapshot words are timed for
# every N from 1 to 256 at every phase of fab_clk to clk; the bench fails a
# read over the bound read_num N / read_den + read_offset, rounded down, and
# a bin-word start other than the one given. The runs are split by word
# count into parts of about equal length (941 phases at 941 ps, 111 at
# 888 ps) and run side by side. scripts/latency_figures.py then checks that
# every count of every kind was timed at every phase and writes
# bench/latency_figures.txt and bench/latency_reads.csv.
LATENCY_DIR         := build/latency
LATENCY_DESIGNS     := eco1:$(ECO_SOURCE)/design.json eco2:$(ECO2_SOURCE)/design.json
LATENCY_PERIOD_eco1 := 0.941
LATENCY_PERIOD_eco2 := 0.888
LATENCY_BIN_FIRST   := 410
LATENCY_BOUND       := 13 8 6
LATENCY_KINDS       := register snapshot
LATENCY_RANGES_eco1 := 1-91 92-128 129-157 158-181 182-202 203-222 223-239 240-256
LATENCY_RANGES_eco2 := 1-256
LATENCY_JOBS        := 7
LATENCY_RUNS        := $(foreach grade,eco1 eco2,$(grade)_bins_$(LATENCY_BIN_FIRST) \
                         $(foreach kind,$(LATENCY_KINDS),$(foreach range,$(LATENCY_RANGES_$(grade)),$(grade)_$(kind)_$(range))))

.PHONY: latency-figures latency-runs

latency-figures: $(ECO_SOURCE)/design.json $(ECO2_SOURCE)/design.json
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	for entry in $(LATENCY_DESIGNS); do \
	  name=$${entry%%:*}; design=$${entry#*:}; \
	  python3 scripts/adjacent_check.py files --design $$design --bench bench/ical_latency_tb.sv \
	    --models $(ADJACENT_MODELS) --output $(LATENCY_DIR)/$$name.f || exit 1; \
	done
	$(MAKE) --no-print-directory -j $(LATENCY_JOBS) latency-runs
	python3 scripts/latency_figures.py --logs $(LATENCY_DIR) --grades eco1:$(LATENCY_PERIOD_eco1) eco2:$(LATENCY_PERIOD_eco2) \
	  --kinds $(LATENCY_KINDS) --bound $(LATENCY_BOUND) --bin-first $(LATENCY_BIN_FIRST) \
	  --figures bench/latency_figures.txt --table bench/latency_reads.csv

latency-runs: $(LATENCY_RUNS:%=$(LATENCY_DIR)/%.log)

# One run, named grade_bins_K or grade_kind_first-last
latency_run = $(subst _, ,$*)

$(LATENCY_DIR)/%.log:
	$(call simulate_verdict,$(LATENCY_DIR)/$(word 1,$(latency_run)).f,ical_latency_tb,$@,\
	  +period_ns=$(LATENCY_PERIOD_$(word 1,$(latency_run))) \
	  $(if $(filter bins,$(word 2,$(latency_run))),+bin_first=$(word 3,$(latency_run)),\
	  +read_kind=$(word 2,$(latency_run)) $(patsubst %,+read_first=%,$(word 1,$(subst -, ,$(word 3,$(latency_run))))) \
	  $(patsubst %,+read_last=%,$(word 2,$(subst -, ,$(word 3,$(latency_run))))) \
	  +read_num=$(word 1,$(LATENCY_BOUND)) +read_den=$(word 2,$(LATENCY_BOUND)) +read_offset=$(word 3,$(LATENCY_BOUND))))
	@echo "$* $$(grep -c '^READ' $@) counts, $$(grep -E '^(BENCH|simulator)' $@ | tr '\n' ' ')"
