# ============================================================================
# handoff.mk   Whole sign-off of every level and the hand-off views
# ============================================================================
# make signoff rebuilds both speed grades from the sources to GDS: the tile,
# release 1.1's top with its repair stage and ECO 1 on that top at 8.5 GS/s,
# and the base tile and top with ECO 2 on that top at 9.0 GS/s. It runs the
# sign-off command on all six levels, recording their figures in
# runs/signoff.csv, the project's own checks on every top, and draws the
# pictures of the documents from the same layouts. make handoff collects the
# views that chip integration takes, those of ECO 1's top and the tile, and
# those of ECO 2's top and the base tile, in a folder for each grade under
# build/handoff, after a whole sign-off run of each level, whose parasitics
# it hands over too.

SIGNOFF_J        := 10
HANDOFF_DIR := build/handoff

# A release run applies the release bars, which compare the figures with
# runs/signoff.csv, so it records nothing: make signoff RELEASE=1.
SIGNOFF_RUN := $(if $(filter 1,$(RELEASE)),--release,--record)

.PHONY: signoff handoff

# The layouts of both grades are built side by side, then the sign-off runs
# go one after the other, since a top's run takes most of the memory: the
# standard grade's levels first, then the fast grade's.
FAST             := $(MAKE) --no-print-directory -j 1 GRADE=fast
FAST_TOP_NAME    := $(TOP)_fast
FAST_TOP_LAYOUT  := build/$(FAST_TOP_NAME)/results/asap7/$(TOP)/eco
FAST_RESET_SOURCES = $(BASE_RESET_SOURCES)

.PHONY: layouts layouts-standard layouts-fast

layouts-standard:
	$(MAKE) --no-print-directory -j 1 final-tile views-tile eco-top eco1-top

layouts-fast:
	$(FAST) final-tile views-tile eco-top designs eco2-top synth-eco2 eco2-design

layouts:
	$(MAKE) --no-print-directory -j 1 synth-tile eco-source
	$(MAKE) --no-print-directory -j 2 --output-sync=target layouts-standard layouts-fast

signoff: layouts
	signoff run signoff/ical_tile.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run signoff/ical_top.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run signoff/$(TILE)_fast.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run signoff/$(FAST_TOP_NAME).toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run signoff/$(FAST_TOP_NAME)_eco2.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	$(MAKE) --no-print-directory -j 1 check-reset check-scan-tile check-scan-top
	$(MAKE) --no-print-directory -j 1 eco1-checks
	$(FAST) check-reset RESET_SOURCES='$(FAST_RESET_SOURCES)'
	$(FAST) check-scan-tile check-scan-top SCAN_TOP_NETLIST=$(FAST_TOP_LAYOUT)/6_final.v
	$(FAST) check-floorplan-top TOP_FLOORPLAN_DEF=$(FAST_TOP_LAYOUT)/6_final.def
	$(FAST) check-final-tile
	$(MAKE) --no-print-directory -j 1 target-checks flat-margin TARGET_DATA=signoff
	$(MAKE) --no-print-directory -j 1 eco1-target-checks
	$(FAST) target-checks flat-margin TARGET_DATA=signoff
	$(FAST) reference-check spare-check-tile spare-check-top eco2-checks eco2-target-checks eco2-masks
	$(MAKE) --no-print-directory -j 1 adjacent-check mend-check fault-check
	$(MAKE) --no-print-directory -j 1 pictures

# Pictures of the released levels of both grades, drawn from the merged GDS
FAST_TILE_GDS    := build/$(TILE)_fast/results/asap7/$(TILE)/base/6_final.gds

doc/images/ical_top.png: $(ECO_RESULTS)/6_final.gds flow/ical_top/picture.py
	$(call draw_layout,$<,$@,--width 1200 --lef $(TOP_SRAM_LEF))

doc/images/ical_tile.png: $(TILE_RESULTS)/6_final.gds flow/ical_top/picture.py
	$(call draw_layout,$<,$@,--width 600 --as-block)

doc/images/ical_top_fast.png: $(FAST_TOP_LAYOUT)/6_final.gds flow/ical_top/picture.py
	$(call draw_layout,$<,$@,--width 1200 --lef $(TOP_SRAM_LEF))

doc/images/ical_tile_fast.png: $(FAST_TILE_GDS) flow/ical_top/picture.py
	$(call draw_layout,$<,$@,--width 600 --as-block)

pictures: doc/images/ical_top.png doc/images/ical_tile.png doc/images/ical_top_fast.png \
          doc/images/ical_tile_fast.png

# ----------------------------------------------------------------------------
# Views of each level, by the name that they take in the hand-off
# ----------------------------------------------------------------------------
# The Liberty views are the final ones, padded by their port margins. The raw
# views stay in their raw folders. The standard grade's top is ECO 1's. A
# level's final SDC is the one that the view check writes from the level's
# own constraints on the routed netlist, since the flow's final SDC carries
# the repair margins of the tile's accumulator registers (run record top_18).
# The constraints go over with the grade's period in place of its setting.
FAST_BUILD_TILE  := build/$(TILE)_fast
FAST_TILE_LAYOUT := $(FAST_BUILD_TILE)/results/asap7/$(TILE)/base
# This make runs at the standard grade, whose top folder ECO2_RESULTS names
FAST_ECO2_RESULTS := build/$(FAST_TOP_NAME)/results/asap7/$(TOP)/eco2

# $(call handoff_top,LAYOUT,SIGNOFF NAME,VIEW CHECK,VIEWS)
handoff_top       = $(1)/6_final.gds:$(TOP).gds $(1)/6_final.v:$(TOP).v $(1)/6_final.spef:$(TOP)_flow.spef \
                    $(foreach corner,SS TT FF,build/signoff/$(2)/parasitics/$(corner).spef:$(TOP)_$(corner).spef) \
                    $(3)/$(TOP)/measure_SS.sdc:$(TOP)_final.sdc $(4)/$(TOP).lef:$(TOP).lef \
                    $(foreach view,ss tt ff,$(4)/$(TOP)_$(view).lib:$(TOP)_$(view).lib)
# $(call handoff_tile,LAYOUT,SIGNOFF NAME,VIEW CHECK,VIEWS)
handoff_tile      = $(1)/6_final.gds:$(TILE).gds $(1)/6_final.v:$(TILE).v $(1)/6_final.spef:$(TILE)_flow.spef \
                    $(foreach corner,SS TT FF,build/signoff/$(2)/parasitics/$(corner).spef:$(TILE)_$(corner).spef) \
                    $(3)/$(TILE)/measure_SS.sdc:$(TILE)_final.sdc $(4)/$(TILE).lef:$(TILE).lef \
                    $(foreach view,ss tt ff,$(4)/$(TILE)_$(view).lib:$(TILE)_$(view).lib)

HANDOFF_STANDARD_TOP  := $(call handoff_top,$(ECO_RESULTS),$(ECO_NAME),$(ECO_BUILD)/view_check,$(ECO_BUILD)/views)
HANDOFF_STANDARD_TILE := $(call handoff_tile,$(TILE_RESULTS),$(TILE),build/view_check,$(TILE_VIEWS))
HANDOFF_FAST_TOP      := $(call handoff_top,$(FAST_ECO2_RESULTS),$(ECO2_NAME),$(ECO2_BUILD)/view_check,\
                           $(ECO2_BUILD)/views)
HANDOFF_FAST_TILE     := $(call handoff_tile,$(FAST_TILE_LAYOUT),$(TILE)_fast,build/view_check_fast,\
                           $(FAST_BUILD_TILE)/views)
HANDOFF_CONSTRAINTS   := $(TOP_SDC):$(TOP).sdc $(TOP_SHIFT_SDC):$(TOP)_shift.sdc

# Copies SOURCE:NAME pairs into a folder; a missing or empty source fails.
define handoff_copy
for pair in $(2); do \
  source=$${pair%%:*}; name=$${pair##*:}; \
  test -s $$source || { echo "FAIL  hand-off: $$source is missing or empty"; exit 1; }; \
  cp $$source $(1)/$$name; \
done
endef

# The constraints of a level at a grade's period: $(call handoff_constraints,FOLDER,PAIRS,PERIOD)
define handoff_constraints
for pair in $(2); do \
  source=$${pair%%:*}; name=$${pair##*:}; \
  grep -q 'CLK_PERIOD_PS' $$source || { echo "FAIL  hand-off: $$source does not take the period setting"; exit 1; }; \
  sed 's/$$::env(CLK_PERIOD_PS)/$(3)/g' $$source > $(1)/$$name; \
done
endef

# The hand-off of one grade: $(call handoff_grade,GRADE,TOP PAIRS,TILE PAIRS,PERIOD)
define handoff_grade
mkdir -p $(HANDOFF_DIR)/$(1)/$(TOP) $(HANDOFF_DIR)/$(1)/$(TILE)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(TOP),$(2))
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(TILE),$(3))
$(call handoff_constraints,$(HANDOFF_DIR)/$(1)/$(TOP),$(HANDOFF_CONSTRAINTS),$(4))
$(call handoff_constraints,$(HANDOFF_DIR)/$(1)/$(TILE),$(TILE_SDC):$(TILE).sdc,$(4))
cp constraints/$(TILE)_shift.sdc $(HANDOFF_DIR)/$(1)/$(TILE)/$(TILE)_shift.sdc
CLK_PERIOD_PS=$(4) python3 scripts/sdc_match.py --final $(HANDOFF_DIR)/$(1)/$(TOP)/$(TOP)_final.sdc --constraints $(TOP_SDC)
CLK_PERIOD_PS=$(4) python3 scripts/sdc_match.py --final $(HANDOFF_DIR)/$(1)/$(TILE)/$(TILE)_final.sdc --constraints $(TILE_SDC)
endef

# The fast grade's top is ECO 2 on the base top, beside the base tile, with
# the spare lists of both levels and the masks that ECO 2 changed.
HANDOFF_FAST_SPARES   := $(FAST_BUILD_TILE)/own/spares.csv:$(TILE)_spares.csv
HANDOFF_FAST_TOP_MORE := $(ECO2_BUILD)/own/spares.csv:$(TOP)_spares.csv $(ECO2_MASKS):$(TOP)_eco2_masks.txt

handoff:
	$(MAKE) --no-print-directory -j 1 views-tile eco1-views view-check-tile eco1-view-check
	$(FAST) views-tile view-check-tile eco2-views eco2-view-check
	$(FAST) spare-check-tile eco2-checks eco2-masks
	rm -rf $(HANDOFF_DIR)
	$(call handoff_grade,standard,$(HANDOFF_STANDARD_TOP),$(HANDOFF_STANDARD_TILE),941)
	$(call handoff_grade,fast,$(HANDOFF_FAST_TOP),$(HANDOFF_FAST_TILE),888)
	$(call handoff_copy,$(HANDOFF_DIR)/fast/$(TILE),$(HANDOFF_FAST_SPARES))
	$(call handoff_copy,$(HANDOFF_DIR)/fast/$(TOP),$(HANDOFF_FAST_TOP_MORE))
	cp -r $(ECO2_SOURCE)/model $(HANDOFF_DIR)/fast/
	@unpadded=$$(grep -L '^/\* Port margins at' $(HANDOFF_DIR)/*/*/*.lib); test -z "$$unpadded" || \
	  { echo "FAIL  hand-off: timing views without their port margins: $$unpadded"; exit 1; }
	cp -r $(ECO_SOURCE)/model $(HANDOFF_DIR)/
	cp -r runs $(HANDOFF_DIR)/
	find $(HANDOFF_DIR) -name __pycache__ -prune -exec rm -rf {} +
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l
