# ============================================================================
# handoff.mk   Whole sign-off of every level and the hand-off views
# ============================================================================
# make signoff rebuilds the tile and release 1.1's top from the sources to
# GDS, the top's repair stage included, then ECO 1 on that top, runs the
# sign-off command on the tile, the released top and the ECO top, recording
# their figures in runs/signoff.csv, the project's own checks on both tops,
# and draws the pictures of the documents from the same layouts. make
# handoff collects the views that chip integration takes, those of the ECO
# top and the tile, in build/handoff, after a whole sign-off run of each,
# whose parasitics it hands over too.

SIGNOFF_J   := 10
HANDOFF_DIR := build/handoff

# A release run applies the release bars, which compare the figures with
# runs/signoff.csv, so it records nothing: make signoff RELEASE=1.
SIGNOFF_RUN := $(if $(filter 1,$(RELEASE)),--release,--record)

.PHONY: signoff handoff

signoff:
	$(MAKE) --no-print-directory -j 1 final-tile views-tile eco-top eco1-top
	signoff run signoff/ical_tile.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run signoff/ical_top.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	$(MAKE) --no-print-directory -j 1 check-reset check-scan-tile check-scan-top
	$(MAKE) --no-print-directory -j 1 eco1-checks
	$(MAKE) --no-print-directory -j 1 target-checks flat-margin TARGET_DATA=signoff
	$(MAKE) --no-print-directory -j 1 eco1-target-checks
	$(MAKE) --no-print-directory -j 1 pictures

# ----------------------------------------------------------------------------
# Views of each level, by the name that they take in the hand-off
# ----------------------------------------------------------------------------
# The Liberty views are the final ones, padded by their port margins. The raw
# views stay in their raw folders.
# The top is ECO 1's; its final SDC, as the tile's, is the one that the
# view check writes from the level's own constraints on the routed netlist,
# since the flow's final SDC carries the repair margins of the tile's
# accumulator registers (run record top_18).
HANDOFF_TOP  := $(ECO_RESULTS)/6_final.gds:$(TOP).gds \
                $(ECO_RESULTS)/6_final.v:$(TOP).v \
                $(ECO_RESULTS)/6_final.spef:$(TOP)_flow.spef \
                $(foreach corner,SS TT FF,build/signoff/$(ECO_NAME)/parasitics/$(corner).spef:$(TOP)_$(corner).spef) \
                $(ECO_BUILD)/view_check/$(TOP)/measure_SS.sdc:$(TOP)_final.sdc \
                $(TOP_SDC):$(TOP).sdc \
                $(TOP_SHIFT_SDC):$(TOP)_shift.sdc \
                $(ECO_BUILD)/views/$(TOP).lef:$(TOP).lef \
                $(foreach view,ss tt ff,$(ECO_BUILD)/views/$(TOP)_$(view).lib:$(TOP)_$(view).lib)
HANDOFF_TILE := $(TILE_RESULTS)/6_final.gds:$(TILE).gds \
                $(TILE_RESULTS)/6_final.v:$(TILE).v \
                $(TILE_RESULTS)/6_final.spef:$(TILE)_flow.spef \
                $(foreach corner,SS TT FF,build/signoff/$(TILE)/parasitics/$(corner).spef:$(TILE)_$(corner).spef) \
                $(VIEW_DIR)/$(TILE)/measure_SS.sdc:$(TILE)_final.sdc \
                $(TILE_SDC):$(TILE).sdc \
                constraints/$(TILE)_shift.sdc:$(TILE)_shift.sdc \
                $(TILE_VIEWS)/$(TILE).lef:$(TILE).lef \
                $(foreach view,ss tt ff,$(TILE_VIEWS)/$(TILE)_$(view).lib:$(TILE)_$(view).lib)

# Copies SOURCE:NAME pairs into a folder; a missing or empty source fails.
define handoff_copy
for pair in $(2); do \
  source=$${pair%%:*}; name=$${pair##*:}; \
  test -s $$source || { echo "FAIL  hand-off: $$source is missing or empty"; exit 1; }; \
  cp $$source $(1)/$$name; \
done
endef

handoff:
	$(MAKE) --no-print-directory -j 1 views-tile eco1-views view-check-tile eco1-view-check
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/$(TILE)
	$(call handoff_copy,$(HANDOFF_DIR)/$(TOP),$(HANDOFF_TOP))
	$(call handoff_copy,$(HANDOFF_DIR)/$(TILE),$(HANDOFF_TILE))
	@unpadded=$$(grep -L '^/\* Port margins at' $(HANDOFF_DIR)/*/*.lib); test -z "$$unpadded" || \
	  { echo "FAIL  hand-off: timing views without their port margins: $$unpadded"; exit 1; }
	python3 scripts/sdc_match.py --final $(HANDOFF_DIR)/$(TOP)/$(TOP)_final.sdc --constraints $(TOP_SDC)
	python3 scripts/sdc_match.py --final $(HANDOFF_DIR)/$(TILE)/$(TILE)_final.sdc --constraints $(TILE_SDC)
	cp -r $(ECO_SOURCE)/model $(HANDOFF_DIR)/
	cp -r runs $(HANDOFF_DIR)/
	find $(HANDOFF_DIR) -name __pycache__ -prune -exec rm -rf {} +
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l
