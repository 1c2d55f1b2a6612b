# ============================================================================
# handoff.mk   Whole sign-off of both levels and the hand-off views
# ============================================================================
# make signoff rebuilds both levels from the sources to GDS, the top's ECO
# stage included, runs the sign-off command on the tile and then the top,
# recording their figures in runs/signoff.csv, the project's own checks, and
# draws the pictures of the documents from the same layouts. make handoff
# collects the views that chip integration takes, in build/handoff, after a
# whole sign-off run of both levels, whose parasitics it hands over too.

SIGNOFF_J   := 10
HANDOFF_DIR := build/handoff

# A release run applies the release bars, which compare the figures with
# runs/signoff.csv, so it records nothing: make signoff RELEASE=1.
SIGNOFF_RUN := $(if $(filter 1,$(RELEASE)),--release,--record)

.PHONY: signoff handoff

signoff:
	$(MAKE) --no-print-directory -j 1 final-tile views-tile eco-top
	signoff run signoff/ical_tile.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	signoff run signoff/ical_top.toml -j $(SIGNOFF_J) $(SIGNOFF_RUN)
	$(MAKE) --no-print-directory -j 1 check-reset check-scan-tile check-scan-top
	$(MAKE) --no-print-directory -j 1 target-checks flat-margin TARGET_DATA=signoff
	$(MAKE) --no-print-directory -j 1 pictures

# ----------------------------------------------------------------------------
# Views of each level, by the name that they take in the hand-off
# ----------------------------------------------------------------------------
# The Liberty views are the final ones, padded by their port margins. The raw
# views stay in their raw folders.
HANDOFF_TOP  := $(TOP_ECO_RESULTS)/6_final.gds:$(TOP).gds \
                $(TOP_ECO_RESULTS)/6_final.v:$(TOP).v \
                $(TOP_ECO_RESULTS)/6_final.spef:$(TOP)_flow.spef \
                $(foreach corner,SS TT FF,build/signoff/$(TOP)/parasitics/$(corner).spef:$(TOP)_$(corner).spef) \
                $(TOP_ECO_RESULTS)/6_final.sdc:$(TOP)_final.sdc \
                $(TOP_SDC):$(TOP).sdc \
                $(TOP_SHIFT_SDC):$(TOP)_shift.sdc \
                $(TOP_VIEWS)/$(TOP).lef:$(TOP).lef \
                $(foreach view,ss tt ff,$(TOP_VIEWS)/$(TOP)_$(view).lib:$(TOP)_$(view).lib)
HANDOFF_TILE := $(TILE_RESULTS)/6_final.gds:$(TILE).gds \
                $(TILE_RESULTS)/6_final.v:$(TILE).v \
                $(TILE_RESULTS)/6_final.spef:$(TILE)_flow.spef \
                $(foreach corner,SS TT FF,build/signoff/$(TILE)/parasitics/$(corner).spef:$(TILE)_$(corner).spef) \
                $(TILE_RESULTS)/6_final.sdc:$(TILE)_final.sdc \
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
	$(MAKE) --no-print-directory -j 1 views-tile eco-top views-top view-check
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/$(TILE)
	$(call handoff_copy,$(HANDOFF_DIR)/$(TOP),$(HANDOFF_TOP))
	$(call handoff_copy,$(HANDOFF_DIR)/$(TILE),$(HANDOFF_TILE))
	@unpadded=$$(grep -L '^/\* Port margins at' $(HANDOFF_DIR)/*/*.lib); test -z "$$unpadded" || \
	  { echo "FAIL  hand-off: timing views without their port margins: $$unpadded"; exit 1; }
	cp -r model runs $(HANDOFF_DIR)/
	find $(HANDOFF_DIR) -name __pycache__ -prune -exec rm -rf {} +
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l
