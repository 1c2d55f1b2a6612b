# ============================================================================
# top.mk   Synthesis, floorplan and placement of the top level
# ============================================================================
# Included by the project Makefile after the tile's targets. The tile's
# abstract and timing views come from its views target; a run of the top
# before the tile is final may point TOP_TILE_LEF, TOP_TILE_LIB_SS and
# TOP_TILE_LIB_FF at other views of the same tile.

TOP             := ical_top
TOP_BUILD       := build/ical_top
TOP_RESULTS     := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_REPORTS     := $(TOP_BUILD)/reports/asap7/$(TOP)/base
TOP_LOGS        := $(TOP_BUILD)/logs/asap7/$(TOP)/base
TOP_SDC         := constraints/ical_top.sdc
TOP_SHIFT_SDC   := constraints/ical_top_shift.sdc
TOP_SIGNOFF     ?= signoff/ical_top.toml

# The tile is a black box; its own sources are read for its ports alone.
TOP_SOURCES     ?= $(TILE_PACKAGES) rtl/ical_clock_gate.sv rtl/ical_sync.sv rtl/ical_tile.sv \
                   $(filter-out $(TILE_SOURCES),$(sort $(wildcard rtl/*.sv)))
TOP_BLACKBOXES  := ical_tile

TOP_TILE_LEF    ?= $(TILE_VIEWS)/$(TILE).lef
TOP_TILE_LIB_SS ?= $(TILE_VIEWS)/$(TILE)_ss.lib
TOP_TILE_LIB_FF ?= $(TILE_VIEWS)/$(TILE)_ff.lib
TOP_SRAM_LEF    := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_SRAM_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_TECH_LEF    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Floorplan targets (the specification, section 10)
TOP_CHANNEL     := 10.0
TOP_STRIP_ROWS  := 10
TOP_MARGIN      := 1.08
TOP_MACRO_HALO  := 2.16
TOP_SPINE_UTILIZATION := 0.45
TOP_HOLD_BUFFERS := 5
TOP_GROWTH      := 0.10

TOP_FLOW        = $(FLOW_MAKE) DESIGN_CONFIG=flow/ical_top/config.mk \
                  WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
                  TOP_TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) TOP_TILE_LIB_FF=$(abspath $(TOP_TILE_LIB_FF))
TOP_HOOKS       := $(wildcard flow/common/*.tcl flow/common/*.mk flow/ical_top/*.tcl flow/ical_top/*.mk)

.PHONY: synth-top floorplan-top place-top check-floorplan-top early-top

# Synthesis key, as for the tile, with the macros' views
$(TOP_BUILD)/synth.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_SOURCES) tools/synth.tcl tools/tools.mk $(TOP_SDC) flow/common/cells.mk \
	     $(TOP_SRAM_LIB) $(wildcard $(TOP_TILE_LIB_SS)); \
	   echo "$(SLOW_LIBERTY) $(SYNTH_BARRED) $(TOP_BLACKBOXES)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Macro views come last, since the first library sets the time unit.
$(TOP_BUILD)/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(TOP_BUILD)/synth.v: SLOW_LIBERTY += $(wildcard $(TOP_TILE_LIB_SS)) $(TOP_SRAM_LIB)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	$(call synthesize,$(TOP),$(TOP_SOURCES),$(TOP_SDC),$@,$(TOP_BUILD)/synth,$(TOP_BUILD)/synth/stages)

synth-top: $(TOP_BUILD)/synth.v

# Floorplan: outline from the tile and the netlist, macros, grid, M7
$(TOP_BUILD)/floorplan.mk: $(TOP_BUILD)/synth.v $(TOP_TILE_LEF) flow/ical_top/floorplan_size.py
	python3 flow/ical_top/floorplan_size.py --netlist $< --liberty $(SLOW_LIBERTY) \
	  --scan-map "$(SCAN_FLOP_MAP)" --tile-lef $(TOP_TILE_LEF) --sram-lef $(TOP_SRAM_LEF) \
	  --channel $(TOP_CHANNEL) --strip-rows $(TOP_STRIP_ROWS) --margin $(TOP_MARGIN) \
	  --halo $(TOP_MACRO_HALO) --utilization $(TOP_SPINE_UTILIZATION) \
	  --hold-buffers $(TOP_HOLD_BUFFERS) --hold-cell BUFx2_ASAP7_75t_R --growth $(TOP_GROWTH) \
	  --output $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.mk $(TOP_SDC) $(TOP_HOOKS) \
                                $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth.v do-1_synth do-floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# Placement: first placement, chain stitching, pins, timing-driven placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.def $@

# Supply sources for the drop analysis: the bump sites over the die
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/placed.def flow/ical_top/bump_sources.py
	python3 flow/ical_top/bump_sources.py --def $< --output $@

place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/power_sources.toml
	@cat $(TOP_REPORTS)/place_checks.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan-top: $(TOP_BUILD)/placed.def
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/placed.def \
	  --config flow/ical_top/config.mk --floorplan $(TOP_BUILD)/floorplan.mk \
	  --lef $(PLATFORM_LEF) $(TOP_TILE_LEF) $(TOP_SRAM_LEF) --tech-lef $(TOP_TECH_LEF)

early-top: $(TOP_BUILD)/placed.def
	signoff run $(TOP_SIGNOFF) --early $(TOP_BUILD)/placed.def
