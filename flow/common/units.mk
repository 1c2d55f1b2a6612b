# ============================================================================
# units.mk   Cell count of each unit, synthesized alone
# ============================================================================
# Each unit is synthesized on its own with the level's settings and a bare
# clock, so a count leaves out what the unit's neighbours would let synthesis
# remove at its borders. make cells-by-unit writes build/units/cells.txt.

UNITS_DIR    := build/units
UNITS_SDC    := flow/common/unit_size.sdc
TILE_UNITS   := ical_corrector ical_goertzel_engine ical_stepper ical_tile_results \
                ical_tile_bins ical_tile_gradient ical_tile_control
TOP_UNITS    := ical_combiner ical_tracker ical_trim ical_cfg ical_sequencer ical_feeder \
                ical_port_regs_south ical_port_regs_north ical_reset_tree
UNIT_SOURCES := $(TILE_PACKAGES) $(filter-out $(TILE_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# The SRAM of a feeder is a macro, known from its Liberty view.
$(UNITS_DIR)/ical_feeder.v: SLOW_LIBERTY += $(TOP_SRAM_LIB)

$(UNITS_DIR)/%.v: $(UNIT_SOURCES) $(UNITS_SDC) tools/synth.tcl
	$(call synthesize,$*,$(UNIT_SOURCES),$(UNITS_SDC),$@,$(UNITS_DIR)/$*,$(UNITS_DIR)/$*/stages)

$(UNITS_DIR)/cells.txt: $(foreach unit,$(TILE_UNITS) $(TOP_UNITS),$(UNITS_DIR)/$(unit).v)
	for unit in $(TILE_UNITS) $(TOP_UNITS); do \
	  printf '%-24s %s\n' $$unit "$$(awk '/ cells$$/ { print $$1; exit }' $(UNITS_DIR)/$$unit/cells.txt)"; \
	done > $@
	cat $@

cells-by-unit: $(UNITS_DIR)/cells.txt
