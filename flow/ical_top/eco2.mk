# ============================================================================
# eco2.mk   Mask base of the 9.0 GS/s grade and metal-only ECO 2
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
# Each copy takes ECO 1's patches and the mends of both grades, and then its
# own, in order: the grade's base adds the revision cells (base/), and ECO 2
# adds its function on top of the base (eco2/). The 8.5 GS/s grade's own mend
# of the sequencer stays out, since ECO 2 spaces its commits itself.
BASE_BUILD      := build/ical_top_base
BASE_SOURCE     := $(BASE_BUILD)/source
BASE_PATCHES    := $(ECO1_PATCHES) $(MEND_PATCHES) $(sort $(wildcard base/*.patch))
ECO2            := ical_top_eco2
ECO2_BUILD      := build/$(ECO2)
ECO2_SOURCE     := $(ECO2_BUILD)/source
ECO2_PATCHES    := $(BASE_PATCHES) $(sort $(wildcard eco2/*.patch))
ECO2_NAME       := ical_top_fast-eco2

BASE_RTL_SOURCES := $(TOP_RTL_SOURCES) rtl/ical_revision_bit.sv
BASE_SOURCES     = $(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(BASE_RTL_SOURCES))
ECO2_SOURCES     = $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(BASE_RTL_SOURCES))

.PHONY: base-source eco2-source eco2-design

# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
rm -rf $(1) && mkdir -p $(1)
git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C $(1)
for patch in $(2); do patch -p1 -s -N -d $(1) < $$patch || exit 1; done
sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(1)/\1/#g' $(1)/design.json
endef

$(BASE_BUILD)/keys/source.key: FORCE
	$(call stage_key,$(shell git ls-files $(ECO_COPIED)) $(BASE_PATCHES) flow/ical_top/eco2.mk)

$(BASE_SOURCE)/design.json: $(BASE_BUILD)/keys/source.key
	$(forget_key)
	$(call patched_copy,$(BASE_SOURCE),$(BASE_PATCHES))
	$(record_key)

$(ECO2_BUILD)/keys/source.key: FORCE
	$(call stage_key,$(shell git ls-files $(ECO_COPIED)) $(ECO2_PATCHES) flow/ical_top/eco2.mk)

$(ECO2_SOURCE)/design.json: $(ECO2_BUILD)/keys/source.key
	$(forget_key)
	$(call patched_copy,$(ECO2_SOURCE),$(ECO2_PATCHES))
	$(record_key)

base-source: $(BASE_SOURCE)/design.json

eco2-source: $(ECO2_SOURCE)/design.json

ifeq ($(GRADE),fast)
$(TOP_KEYS)/synth.key: | $(BASE_SOURCE)/design.json
endif

# Design file of ECO 2 at the grade's clock, rewritten only when its content
# changes
ECO2_PERIOD_PS  := 888

$(ECO2_BUILD)/design.json: FORCE | $(ECO2_SOURCE)/design.json
	+@mkdir -p $(@D) && python3 scripts/grade_design.py --design $(ECO2_SOURCE)/design.json \
	  --period-ps $(ECO2_PERIOD_PS) --output $@.new > /dev/null && \
	  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

eco2-design: $(ECO2_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis of ECO 2's sources, with the grade's top settings
# ----------------------------------------------------------------------------
# The sign-off equivalence compares the ECO's layout with this netlist.
ECO2_KEYS       := $(ECO2_BUILD)/keys

$(ECO2_KEYS)/synth.key: FORCE | $(ECO2_SOURCE)/design.json
	$(call stage_key,$(ECO2_SOURCES) tools/synth.tcl tools/tools.mk $(TOP_SDC) flow/common/cells.mk \
	  $(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS),SLOW_LIBERTY SYNTH_BARRED TOP_BLACKBOXES THREADS CLK_PERIOD_PS)

$(ECO2_BUILD)/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(ECO2_BUILD)/synth.v: SLOW_LIBERTY = $(TOP_CELL_LIBERTY) $(TOP_TILE_LIB_SS) $(TOP_SRAM_LIB)
$(ECO2_BUILD)/synth.v: $(ECO2_KEYS)/synth.key
	$(forget_key)
	$(call synthesize,$(TOP),$(ECO2_SOURCES),$(TOP_SDC),$@,$(ECO2_BUILD)/synth,$(ECO2_BUILD)/synth/stages)
	$(record_key)

.PHONY: synth-eco2 eco2-top eco2-masks

synth-eco2: $(ECO2_BUILD)/synth.v

# ----------------------------------------------------------------------------
# The ECO in metal on the base top's routed database
# ----------------------------------------------------------------------------
# The stage fails on a touched net whose base wiring leaves the changed
# layers, a router violation, an added cell or a negative slack.
ECO2_RESULTS    := $(TOP_BUILD)/results/asap7/$(TOP)/eco2
ECO2_REPORTS    := $(TOP_BUILD)/reports/asap7/$(TOP)/eco2
ECO2_LAYERS     := M1 M2 M3 M4

$(ECO2_KEYS)/eco2.key: FORCE | $(TOP_ECO_RESULTS)/5_route.odb
	$(call stage_key,$(TOP_KEYS)/eco.key flow/ical_top/eco2.tcl flow/ical_top/eco2_nets.tcl tools/eco2_layers.tcl \
	  flow/common/time_modes.tcl $(TOP_SHIFT_SDC),ECO2_LAYERS ECO2_ROUTING_LAYERS)

$(ECO2_RESULTS)/5_route.odb: $(ECO2_KEYS)/eco2.key
	$(forget_key)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/ical_top/eco2.tcl) RUN_LOG_NAME_STEM=5_6_eco2 \
	  ECO2_RESULTS_DIR=$(abspath $(ECO2_RESULTS)) ECO2_CHECKS=$(abspath $(ECO2_REPORTS))/eco2_checks.txt \
	  ECO2_LAYERS='$(ECO2_LAYERS)' ECO2_LAYERS_TCL=tools/eco2_layers.tcl ECO2_ROUTING_LAYERS=$(ECO2_ROUTING_LAYERS) \
	  ECO2_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))
	@awk '{ print } /^(router_violations|cells_added|nets_outside_layers|routed_outside_layers) / && $$2 != 0 { bad = 1 } \
	      /^after_.*_ps / && $$2 < 0 { bad = 1 } /^eco2_.*_worst_ps / && $$2 < 0 { bad = 1 } \
	      END { exit bad }' $(ECO2_REPORTS)/eco2_checks.txt
	$(record_key)

$(ECO2_KEYS)/eco2_final.key: FORCE | $(ECO2_RESULTS)/5_route.odb $(TOP_TILE_GDS)
	$(call stage_key,$(ECO2_KEYS)/eco2.key $(TOP_TILE_GDS))

$(ECO2_RESULTS)/6_final.gds: $(ECO2_KEYS)/eco2_final.key
	$(forget_key)
	$(TOP_FLOW) FLOW_VARIANT=eco2 do-finish do-gds
	$(record_key)

eco2-top: $(ECO2_RESULTS)/6_final.gds

# Masks that differ from the base's, layer by layer
ECO2_MASKS      := $(ECO2_BUILD)/masks.txt

eco2-masks: eco2-top
	mkdir -p $(ECO2_BUILD)
	$(PYTHON_EXE) scripts/mask_compare.py $(TOP_ECO_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds \
	  --layer-map $(MASK_LAYER_MAP) --allowed $(MASK_ECO2_LAYERS) > $(ECO2_MASKS); status=$$?; \
	  cat $(ECO2_MASKS); exit $$status

# ----------------------------------------------------------------------------
# Views and own checks of the ECO top
# ----------------------------------------------------------------------------
# The grade top's rules, pointed at the ECO's layout, sign-off run, sources
# and folders. The revision cells of the base need the kit's cell models in
# the reset check, at the base top as at ECO 2.
ECO2_LEVEL       = TOP_LAYOUT=$(ECO2_RESULTS) TOP_LAYOUT_KEY=$(ECO2_KEYS)/eco2_final.key TOP_LAYOUT_VARIANT=eco2 \
                   TOP_SIGNOFF_NAME=$(ECO2_NAME) TOP_VIEW_KEYS=$(ECO2_KEYS) TOP_VIEWS=$(ECO2_BUILD)/views \
                   TARGETS_DIR=$(ECO2_BUILD)/targets VIEW_DIR=$(ECO2_BUILD)/view_check CHECKS_DIR=$(ECO2_BUILD)/checks
BASE_RESET_SOURCES = $(filter %_SIMPLE_RVT_TT_201020.v,$(CELL_MODELS)) \
                   $(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(filter rtl/%,$(RESET_SOURCES))) \
                   $(BASE_SOURCE)/rtl/ical_revision_bit.sv \
                   $(patsubst tb/%,$(BASE_SOURCE)/tb/%,$(filter tb/%,$(RESET_SOURCES)))
ECO2_RESET_SOURCES = $(filter %_SIMPLE_RVT_TT_201020.v,$(CELL_MODELS)) \
                   $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(filter rtl/%,$(RESET_SOURCES))) \
                   $(ECO2_SOURCE)/rtl/ical_revision_bit.sv \
                   $(patsubst tb/%,$(ECO2_SOURCE)/tb/%,$(filter tb/%,$(RESET_SOURCES)))

.PHONY: eco2-views eco2-view-check eco2-checks eco2-target-checks

eco2-views: eco2-top
	$(MAKE) --no-print-directory -j 1 GRADE=fast views-top $(ECO2_LEVEL)

eco2-view-check: eco2-top
	$(MAKE) --no-print-directory -j 1 GRADE=fast view-check-top $(ECO2_LEVEL)

# Reset, scan shift through the 32 chains of the routed ECO netlist, the
# floorplan and scan check, and the spare check on the ECO layout
eco2-checks: eco2-top
	$(MAKE) --no-print-directory -j 1 GRADE=fast check-reset $(ECO2_LEVEL) RESET_SOURCES='$(ECO2_RESET_SOURCES)'
	$(MAKE) --no-print-directory -j 1 GRADE=fast check-scan-top $(ECO2_LEVEL) SCAN_TOP_NETLIST=$(ECO2_RESULTS)/6_final.v
	$(MAKE) --no-print-directory -j 1 GRADE=fast check-floorplan-top $(ECO2_LEVEL) TOP_FLOORPLAN_DEF=$(ECO2_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -j 1 GRADE=fast spare-check-top SPARE_TOP_DEF=$(ECO2_RESULTS)/6_final.def \
	  SPARE_TOP_OWN=$(ECO2_BUILD)/own SPARE_TAKEN=$(ECO2_RESULTS)/eco2_spares.txt

# The target checks on the sign-off run of the ECO top
eco2-target-checks: eco2-top
	$(MAKE) --no-print-directory -j 1 GRADE=fast target-checks flat-margin TARGET_DATA=signoff $(ECO2_LEVEL)
