# ============================================================================
# handoff.mk   Whole sign-off of both levels and the hand-off views
# ============================================================================
# make signoff rebuilds both levels from the sources to GDS, the top's ECO
# stage included, runs the sign-off command on the tile and then the top,
# recording their figures in runs/signoff.csv, the project's own checks, and
# draws the pictures of the documents from the same layouts. make handoff collects the views that chip
# integration takes, in build/handoff.

SIGNOFF_J   := 6
HANDOFF_DIR := build/handoff

.PHONY: signoff handoff

signoff:
	$(MAKE) --no-print-directory -j 1 final-tile views-tile eco-top
	signoff run signoff/ical_tile.toml -j $(SIGNOFF_J) --record
	signoff run signoff/ical_top.toml -j $(SIGNOFF_J) --record
	$(MAKE) --no-print-directory -j 1 check-reset check-scan-tile check-scan-top
	$(MAKE) --no-print-directory -j 1 target-checks flat-margin TARGET_DATA=signoff
	$(MAKE) --no-print-directory -j 1 pictures

handoff:
	$(MAKE) --no-print-directory -j 1 views-tile eco-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/ical_top $(HANDOFF_DIR)/ical_tile
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef \
	   $(TOP_ECO_RESULTS)/6_final.sdc $(HANDOFF_DIR)/ical_top/
	cp constraints/ical_top.sdc constraints/ical_top_shift.sdc $(HANDOFF_DIR)/ical_top/
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
	   $(TILE_RESULTS)/6_final.sdc $(HANDOFF_DIR)/ical_tile/
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
	   $(TILE_VIEWS)/$(TILE)_ff.lib $(HANDOFF_DIR)/ical_tile/
	cp -r model $(HANDOFF_DIR)/model
	ls -R $(HANDOFF_DIR)
