# ============================================================================
# eco1.mk   Functional ECO 1 on the signed-off top
# ============================================================================
# Release 1.1 stays as it is: the patches in eco/ and the mends in mend/ are
# applied to a copy of its sources under build/, which is synthesized with
# the top's settings, and the ECO script takes the changed logic into the
# top's signed-off routed database.

ECO             := ical_top_eco1
ECO_BUILD       := build/$(ECO)
ECO_SOURCE      := $(ECO_BUILD)/source
ECO_KEYS        := $(ECO_BUILD)/keys
# ECO 1's patches as released in release 1.2, then the mends of both grades
# and the 8.5 GS/s grade's own mend (mend/)
ECO1_PATCHES    := $(sort $(wildcard eco/*.patch))
MEND_PATCHES    := mend/rtl.patch
ECO_PATCHES     := $(ECO1_PATCHES) $(MEND_PATCHES) mend/rtl_standard.patch
ECO_COPIED      := rtl tb model tests design.json designs
ECO_SIGNOFF     := signoff/$(ECO).toml
ECO_RESULTS     := $(TOP_BUILD)/results/asap7/$(TOP)/eco1
ECO_SOURCES      = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL_SOURCES))

.PHONY: eco-source synth-eco eco1-top eco1-frozen eco1-pins

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The design file names the copy's files, so that the sign-off command runs
# the patched bench on the patched RTL.
$(ECO_KEYS)/source.key: FORCE
	$(call stage_key,$(shell git ls-files $(ECO_COPIED)) $(ECO_PATCHES) flow/ical_top/eco1.mk)

$(ECO_SOURCE)/design.json: $(ECO_KEYS)/source.key
	$(forget_key)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_SOURCE)/\1/#g' $@
	$(record_key)

eco-source: $(ECO_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the top's settings
# ----------------------------------------------------------------------------
$(ECO_KEYS)/synth.key: FORCE | $(ECO_SOURCE)/design.json
	$(call stage_key,$(ECO_SOURCES) tools/synth.tcl tools/tools.mk $(TOP_SDC) flow/common/cells.mk \
	  $(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS),SLOW_LIBERTY SYNTH_BARRED TOP_BLACKBOXES THREADS CLK_PERIOD_PS)

$(ECO_BUILD)/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(ECO_BUILD)/synth.v: SLOW_LIBERTY = $(TOP_CELL_LIBERTY) $(TOP_TILE_LIB_SS) $(TOP_SRAM_LIB)
$(ECO_BUILD)/synth.v: $(ECO_KEYS)/synth.key
	$(forget_key)
	$(call synthesize,$(TOP),$(ECO_SOURCES),$(TOP_SDC),$@,$(ECO_BUILD)/synth,$(ECO_BUILD)/synth/stages)
	$(record_key)

synth-eco: $(ECO_BUILD)/synth.v

# ----------------------------------------------------------------------------
# The ECO on the routed top, then hold repair of mode shift
# ----------------------------------------------------------------------------
# The start is the database that the top's repair stage wrote, which
# release 1.1 signed off. The stage fails on a router violation, a moved
# start cell or a negative slack after the ECO.
ECO_REPORTS     := $(TOP_BUILD)/reports/asap7/$(TOP)/eco1
ECO_LIBERTY      = $(SLOW_LIBERTY) $(TOP_TILE_LIB_SS) $(TOP_SRAM_LIB)
ECO_SCAN_CHAINS := 32

$(ECO_KEYS)/eco1.key: FORCE | $(TOP_ECO_RESULTS)/5_route.odb $(ECO_BUILD)/synth.v
	$(call stage_key,$(TOP_KEYS)/eco.key $(ECO_KEYS)/synth.key $(TOP_KEYS)/synth.key flow/ical_top/eco1.tcl \
	  flow/ical_top/eco1_cones.py flow/common/time_modes.tcl flow/ical_top/shift_hold.tcl $(TOP_SHIFT_SDC),\
	  TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN SCAN_FLOP_MAP ECO_SCAN_CHAINS)

$(ECO_RESULTS)/5_route.odb: $(ECO_KEYS)/eco1.key
	$(forget_key)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/ical_top/eco1.tcl) RUN_LOG_NAME_STEM=5_5_eco1 \
	  ECO1_RESULTS_DIR=$(abspath $(ECO_RESULTS)) ECO1_REPORTS=$(abspath $(ECO_REPORTS)) \
	  ECO1_CHECKS=$(abspath $(ECO_REPORTS))/eco1_checks.txt ECO1_LIBERTY='$(ECO_LIBERTY)' \
	  ECO1_RELEASED=$(abspath $(TOP_BUILD)/synth.v) ECO1_PATCHED=$(abspath $(ECO_BUILD)/synth.v) \
	  ECO1_SCAN_MAP='$(SCAN_FLOP_MAP)' ECO1_SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  ECO1_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) ECO1_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO1_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO1_NAMED=$(abspath $(ECO_BUILD))/synth_named.v
	@awk '{ print } /^router_violations/ && $$2 != 0 { bad = 1 } /^cells_moved / && $$2 != 0 { bad = 1 } \
	      /^after_.*_ps / && $$2 < 0 { bad = 1 } END { exit bad }' $(ECO_REPORTS)/eco1_checks.txt
	$(call shift_hold,eco1,5_route,1,FLOW_VARIANT=eco1 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  SHIFT_HOLD_OUTPUT=$(abspath $@) SHIFT_HOLD_OPEN_NETS=$(abspath $(ECO_RESULTS))/eco1_nets.txt)
	$(record_key)

$(ECO_KEYS)/eco1_final.key: FORCE | $(ECO_RESULTS)/5_route.odb $(TOP_TILE_GDS)
	$(call stage_key,$(ECO_KEYS)/eco1.key $(TOP_TILE_GDS))

$(ECO_RESULTS)/6_final.gds: $(ECO_KEYS)/eco1_final.key
	$(forget_key)
	$(TOP_FLOW) FLOW_VARIANT=eco1 do-finish do-gds
	$(record_key)


# The frozen table of the ECO's sign-off configuration, from the stage's
# cell list; make eco1-frozen copies it to signoff/.
ECO_FROZEN      := $(ECO_BUILD)/frozen.toml
ECO_START_DEF   := $(TOP_ECO_RESULTS)/6_final.def

$(ECO_KEYS)/frozen.key: FORCE | $(ECO_RESULTS)/6_final.gds
	$(call stage_key,$(ECO_KEYS)/eco1_final.key flow/ical_top/eco1_frozen.py)

$(ECO_FROZEN): $(ECO_KEYS)/frozen.key
	$(forget_key)
	python3 flow/ical_top/eco1_frozen.py --cells $(ECO_RESULTS)/eco1_cells.txt --start $(ECO_START_DEF) \
	  --output $@
	$(record_key)

eco1-frozen: $(ECO_FROZEN)
	cp $< signoff/$(ECO)_frozen.toml

# The pins of the routed ECO top, release 1.2's, which the fast grade's top
# takes as they are; make eco1-pins copies them to flow/.
ECO_PINS        := $(ECO_BUILD)/release_1_2_pins.tcl

eco1-top: $(ECO_RESULTS)/6_final.gds $(ECO_FROZEN) $(ECO_PINS)

$(ECO_KEYS)/pins.key: FORCE | $(ECO_RESULTS)/6_final.gds
	$(call stage_key,$(ECO_KEYS)/eco1_final.key scripts/pin_placement.py)

$(ECO_PINS): $(ECO_KEYS)/pins.key
	$(forget_key)
	python3 scripts/pin_placement.py --def $(ECO_RESULTS)/6_final.def \
	  --source "release 1.2's routed top (make eco1-pins)" --output $@
	$(record_key)

eco1-pins: $(ECO_PINS)
	cp $< flow/ical_top/release_1_2_pins.tcl

# ----------------------------------------------------------------------------
# Views and own checks of the ECO top
# ----------------------------------------------------------------------------
# The released top's rules, pointed at the ECO's layout, sign-off run,
# sources and folders. Each check writes to a folder of its own, so the
# released top's results stay beside them.
ECO_NAME        := ical_top-eco1
ECO_LEVEL        = TOP_LAYOUT=$(ECO_RESULTS) TOP_LAYOUT_KEY=$(ECO_KEYS)/eco1_final.key TOP_LAYOUT_VARIANT=eco1 \
                   TOP_SIGNOFF_NAME=$(ECO_NAME) TOP_VIEW_KEYS=$(ECO_KEYS) TOP_VIEWS=$(ECO_BUILD)/views \
                   TARGETS_DIR=$(ECO_BUILD)/targets VIEW_DIR=$(ECO_BUILD)/view_check CHECKS_DIR=$(ECO_BUILD)/checks
ECO_RESET_SOURCES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(filter rtl/%,$(RESET_SOURCES))) \
                   $(patsubst tb/%,$(ECO_SOURCE)/tb/%,$(filter tb/%,$(RESET_SOURCES)))

.PHONY: eco1-views eco1-view-check eco1-checks eco1-target-checks

eco1-views: eco1-top
	$(MAKE) --no-print-directory -j 1 views-top $(ECO_LEVEL)

eco1-view-check: eco1-top
	$(MAKE) --no-print-directory -j 1 view-check-top $(ECO_LEVEL)

# Reset, scan shift through the 32 chains of the routed ECO netlist, and the
# floorplan and scan check on the ECO layout
eco1-checks: eco1-top
	$(MAKE) --no-print-directory -j 1 check-reset $(ECO_LEVEL) RESET_SOURCES='$(ECO_RESET_SOURCES)'
	$(MAKE) --no-print-directory -j 1 check-scan-top $(ECO_LEVEL) SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory -j 1 check-floorplan-top $(ECO_LEVEL) TOP_FLOORPLAN_DEF=$(ECO_RESULTS)/6_final.def

# The target checks on the sign-off run of the ECO top
eco1-target-checks: eco1-top
	$(MAKE) --no-print-directory -j 1 target-checks flat-margin TARGET_DATA=signoff $(ECO_LEVEL)
