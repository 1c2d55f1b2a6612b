# ============================================================================
# own_checks_spares.mk   Spare cell check and mask comparison targets
# ============================================================================
# The DEF and GDS files are read, not listed as prerequisites, so that a
# missing layout fails the check instead of starting a layout run.

# Inputs
SPARE_TILE_DEF     ?= build/ical_tile_fast/results/asap7/ical_tile/base/6_final.def
SPARE_TOP_DEF      ?= build/ical_top_fast/results/asap7/ical_top/eco/6_final.def
SPARE_TILE_OWN     ?= build/ical_tile_fast/own
SPARE_TOP_OWN      ?= build/ical_top_fast/own
SPARE_TILE_LEF      = $(PLATFORM_LEF)
SPARE_TOP_LEF       = $(PLATFORM_LEF) $(TOP_SRAM_LEF) build/ical_tile_fast/views/ical_tile.lef
MASK_TILE_GDS      ?= build/ical_tile_fast/results/asap7/ical_tile/base/6_final.gds
MASK_LAYER_MAP     ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
PYTHON_EXE         ?= python3

# Limits (the specification, section 12.3)
SPARE_TILE_REACH   := 12.0
SPARE_TOP_REACH    := 40.0
SPARE_MIN_SHARE    := 1.0
MASK_ECO2_LAYERS   := M1 M2 M3 M4 V1 V2 V3

spare_check = mkdir -p $(4) && python3 scripts/spare_check.py --def $(1) --lef $(2) --max-distance $(3) \
              --min-share $(SPARE_MIN_SHARE) --clock-net clk --csv $(4)/spares.csv \
              $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN)) | tee $(4)/spare_check.txt; \
              exit $${PIPESTATUS[0]}

.PHONY: spare-check-tile spare-check-top check-bad-spares check-bad-scan-spares check-bad-floorplan-spares check-bad-top-floorplan-spares check-bad-masks

spare-check-tile:
	@bash -c '$(call spare_check,$(SPARE_TILE_DEF),$(SPARE_TILE_LEF),$(SPARE_TILE_REACH),$(SPARE_TILE_OWN))'

spare-check-top:
	@bash -c '$(call spare_check,$(SPARE_TOP_DEF),$(SPARE_TOP_LEF),$(SPARE_TOP_REACH),$(SPARE_TOP_OWN))'

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each copy of the tile breaks one rule, and the target passes only when the
# check prints the FAIL line of that rule.
OWN_CHECKS_BAD_DIR ?= build/own_checks_bad

check-bad-spares:
	mkdir -p $(OWN_CHECKS_BAD_DIR)
	sed 's/( spare_c00_tie L )/( spare_c00_tie L ) ( spare_c00_invx1_2 Y )/' $(SPARE_TILE_DEF) \
	  > $(OWN_CHECKS_BAD_DIR)/spare_output.def
	sed 's/( spare_c00_tie L ) //' $(SPARE_TILE_DEF) > $(OWN_CHECKS_BAD_DIR)/spare_tie.def
	sed -e 's/ ( spare_c00_sdfhx1_0 CLK )//' -e 's/( spare_c00_tie L )/( spare_c00_tie L ) ( spare_c00_sdfhx1_0 CLK )/' \
	  $(SPARE_TILE_DEF) > $(OWN_CHECKS_BAD_DIR)/spare_clock.def
	for case in output:spare_outputs tie:spare_inputs clock:spare_clock; do \
	  python3 scripts/spare_check.py --def $(OWN_CHECKS_BAD_DIR)/spare_$${case%%:*}.def --lef $(SPARE_TILE_LEF) \
	    --max-distance $(SPARE_TILE_REACH) --clock-net clk --csv $(OWN_CHECKS_BAD_DIR)/spares.csv \
	    > $(OWN_CHECKS_BAD_DIR)/spare_$${case%%:*}.txt; \
	  status=$$?; \
	  grep "^FAIL $${case#*:} " $(OWN_CHECKS_BAD_DIR)/spare_$${case%%:*}.txt || exit 1; \
	  test $$status -eq 1 || exit 1; \
	done
	python3 scripts/spare_check.py --def $(OWN_CHECKS_BAD_DIR)/missing.def --lef $(SPARE_TILE_LEF) \
	  --max-distance $(SPARE_TILE_REACH) --csv $(OWN_CHECKS_BAD_DIR)/spares.csv; test $$? -eq 1
	@echo "check-bad-spares: PASS (every bad copy fails)"

# A spare flop whose scan input leaves its tie cell is no idle spare, so the
# chain check must count it as a flop on no chain.
SPARE_TILE_NETLIST ?= build/ical_tile_fast/results/asap7/ical_tile/base/3_place.v

check-bad-scan-spares:
	mkdir -p $(OWN_CHECKS_BAD_DIR)
	sed '/ spare_c00_sdfhx1_0 (/,/;/s/\.SI(spare_c00_low)/.SI(clk)/' $(SPARE_TILE_NETLIST) \
	  > $(OWN_CHECKS_BAD_DIR)/spare_scan.v
	python3 scripts/scan_chains.py --netlist $(OWN_CHECKS_BAD_DIR)/spare_scan.v --lef $(SCAN_LEF) \
	  --chains 4 --balanced > $(OWN_CHECKS_BAD_DIR)/spare_scan.txt; \
	  status=$$?; tail -2 $(OWN_CHECKS_BAD_DIR)/spare_scan.txt; \
	  grep -q '^FAIL 1 scan flops or latches on no chain, e.g. spare_c00_sdfhx1_0$$' $(OWN_CHECKS_BAD_DIR)/spare_scan.txt \
	  && test $$status -ne 0
	@echo "check-bad-scan-spares: PASS (a spare flop off its tie fails)"

# The floorplan check of the tile, with the same spare's scan input taken
# off its tie net in the placed DEF
check-bad-floorplan-spares:
	mkdir -p $(OWN_CHECKS_BAD_DIR)
	sed 's/ ( spare_c00_sdfhx1_0 SI )//' build/ical_tile_fast/placed.def > $(OWN_CHECKS_BAD_DIR)/spare_floorplan.def
	python3 scripts/check_floorplan.py --def $(OWN_CHECKS_BAD_DIR)/spare_floorplan.def \
	  --config flow/ical_tile/config.mk --floorplan build/ical_tile_fast/floorplan.mk \
	  --lef $(PLATFORM_LEF) $(TILE_FLOORPLAN_KEPT) > $(OWN_CHECKS_BAD_DIR)/spare_floorplan.txt; \
	  status=$$?; grep -i "idle spare" $(OWN_CHECKS_BAD_DIR)/spare_floorplan.txt; \
	  grep -q '^FAIL .*53 idle spare flops' $(OWN_CHECKS_BAD_DIR)/spare_floorplan.txt && test $$status -ne 0
	@echo "check-bad-floorplan-spares: PASS (a spare flop off its tie fails)"

# The top's floorplan check, with a spare flop off its tie in the placed top
check-bad-top-floorplan-spares:
	mkdir -p $(OWN_CHECKS_BAD_DIR)
	sed 's/ ( spare_c00_sdfhx1_0 SI )//' build/ical_top_fast/placed.def > $(OWN_CHECKS_BAD_DIR)/spare_top.def
	$(MAKE) --no-print-directory GRADE=fast check-floorplan-top TOP_FLOORPLAN_DEF=$(OWN_CHECKS_BAD_DIR)/spare_top.def \
	  > $(OWN_CHECKS_BAD_DIR)/spare_top.txt 2>&1; status=$$?; grep scan_flops $(OWN_CHECKS_BAD_DIR)/spare_top.txt; \
	  grep -q '^FAIL .* 1 scan flops in no chain' $(OWN_CHECKS_BAD_DIR)/spare_top.txt && test $$status -ne 0
	@echo "check-bad-top-floorplan-spares: PASS (a spare flop off its tie fails)"

# One M6 shape of the tile's top cell is moved by 1 um, outside the layers
# that ECO 2 may change.
check-bad-masks:
	mkdir -p $(OWN_CHECKS_BAD_DIR)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cells()[0]; shape = next(iter(top.shapes(layout.find_layer(60, 0)).each())); \
	  shape.transform(db.Trans(0, False, int(round(1 / layout.dbu)), 0)); layout.write(sys.argv[2])' \
	  $(MASK_TILE_GDS) $(OWN_CHECKS_BAD_DIR)/mask_m6.gds
	$(PYTHON_EXE) scripts/mask_compare.py $(MASK_TILE_GDS) $(MASK_TILE_GDS) --layer-map $(MASK_LAYER_MAP) \
	  --allowed $(MASK_ECO2_LAYERS)
	$(PYTHON_EXE) scripts/mask_compare.py $(MASK_TILE_GDS) $(OWN_CHECKS_BAD_DIR)/mask_m6.gds \
	  --layer-map $(MASK_LAYER_MAP) --allowed $(MASK_ECO2_LAYERS) > $(OWN_CHECKS_BAD_DIR)/mask_m6.txt; \
	  status=$$?; cat $(OWN_CHECKS_BAD_DIR)/mask_m6.txt; \
	  grep -q '^FAIL mask_60/0 ' $(OWN_CHECKS_BAD_DIR)/mask_m6.txt && test $$status -eq 1
	@echo "check-bad-masks: PASS (the moved M6 shape fails)"
