# ============================================================================
# ci.mk   Continuous integration targets
# ============================================================================
# One make runs every group side by side, each with its own output folder.
# The top's RTL is frozen at release 1.1 and its bench locked, so the top's
# bench, coverage and mutants run on the patched copies of ECO 1 and ECO 2,
# and the released top keeps its lock and design checks. CI does not place
# the top: its early sign-off reads the synthesized netlist.

CI_DIR          := build/ci

# Cores of each sign-off run. The bench runs of ECO 1, ECO 2 and the tile
# hold the machine for most of CI, and the tops' mutants are the longest
# chains, so they get the most. The early runs go one level after the other
# within each grade, in the order their inputs are ready.
CI_BENCH_TOP_J  := 6
CI_BENCH_TILE_J := 4
CI_CHECK_J      := 2
CI_EARLY_J      := 3

# Jobs of the make that runs the groups: each target pins its own threads,
# so this only lets every group start at once.
CI_JOBS         := 16

.PHONY: ci ci-groups ci-model ci-bench-top ci-bench-tile ci-layout ci-grade \
        ci-model-released ci-model-eco1 ci-model-eco2 ci-design-top ci-bench-eco1 ci-bench-eco2 ci-reset-eco2 \
        ci-early-tile ci-early-top ci-grade-designs ci-grade-synth ci-grade-place \
        ci-design-fast ci-early-top-fast ci-early-tile-fast ci-adjacent

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
ci-model: ci-model-released ci-model-eco1 ci-model-eco2

ci-model-released:
	python3 -m pytest -q tests/model

ci-model-eco1: eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q tests/model

ci-model-eco2: eco2-source
	cd $(ECO2_SOURCE) && python3 -m pytest -q tests/model

# ----------------------------------------------------------------------------
# Benches, coverage and mutants
# ----------------------------------------------------------------------------
ci-bench-top: ci-bench-eco1 ci-bench-eco2 ci-reset-eco2 ci-design-top

ci-bench-eco1: eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants \
	  -j $(CI_BENCH_TOP_J) --out $(CI_DIR)/bench_eco1

ci-bench-eco2: eco2-source eco2-design
	signoff run signoff/$(TOP)_fast_eco2.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_BENCH_TOP_J) --out $(CI_DIR)/bench_eco2

# ECO 2's copy of the four-state reset check, on its patched RTL and bench
ci-reset-eco2: eco2-source
	$(MAKE) --no-print-directory -j 1 GRADE=fast check-reset CHECKS_DIR=$(CI_DIR)/reset_eco2 \
	  RESET_SOURCES='$(ECO2_RESET_SOURCES)'

ci-design-top:
	signoff run signoff/ical_top.toml --only lock,design -j $(CI_CHECK_J) --out $(CI_DIR)/design_top

ci-bench-tile:
	signoff run signoff/ical_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_BENCH_TILE_J) --out $(CI_DIR)/bench_tile

# ----------------------------------------------------------------------------
# Standard grade: tile through placement, own checks, early sign-off
# ----------------------------------------------------------------------------
# The stages are prerequisites of this make, not of a make of their own, so
# that each stage key is written once while the checks run side by side.
ci-layout: place-checks-tile check-floorplan-tile equiv-tile check-scan-tile check-reset \
           ci-early-tile ci-early-top

ci-early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/ical_top.toml --early $(TOP_BUILD)/synth.v -j $(CI_EARLY_J) --out $(CI_DIR)/early_top

ci-early-tile: $(TILE_BUILD)/placed.def | ci-early-top
	signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/placed.def -j $(CI_EARLY_J) --out $(CI_DIR)/early_tile

# ----------------------------------------------------------------------------
# Fast grade: design files, lock and design, early sign-off of both levels,
# and the tile through placement with its placement and floorplan checks
# ----------------------------------------------------------------------------
# The grade's makes follow one another: each reads the base's source key, and
# the tile's synthesis first makes the standard netlist in a make of its own,
# so none of them may start before this make has written those keys.
ci-grade: ci-design-fast ci-early-top-fast ci-early-tile-fast

ci-grade-designs: eco-source base-source
	$(MAKE) --no-print-directory -j 1 GRADE=fast designs

ci-grade-synth: ci-grade-designs
	$(MAKE) --no-print-directory -j 1 GRADE=fast synth-top

ci-grade-place: ci-grade-synth $(TILE_BUILD)/synth.v
	$(MAKE) --no-print-directory -j 1 GRADE=fast place-tile place-checks-tile check-floorplan-tile
	$(MAKE) --no-print-directory -j 1 GRADE=fast check-scan-tile spare-check-tile check-bad-spares \
	  check-bad-scan-spares check-bad-floorplan-spares SPARE_TILE_DEF=build/ical_tile_fast/placed.def

ci-design-fast: ci-grade-designs
	signoff run signoff/ical_tile_fast.toml --only lock,design -j $(CI_CHECK_J) --out $(CI_DIR)/design_tile_fast
	signoff run signoff/ical_top_fast.toml --only lock,design -j $(CI_CHECK_J) --out $(CI_DIR)/design_top_fast

ci-early-top-fast: ci-grade-synth
	signoff run signoff/ical_top_fast.toml --early build/ical_top_fast/synth.v \
	  -j $(CI_EARLY_J) --out $(CI_DIR)/early_top_fast

ci-early-tile-fast: ci-grade-place | ci-early-top-fast
	signoff run signoff/ical_tile_fast.toml --early build/ical_tile_fast/placed.def \
	  -j $(CI_EARLY_J) --out $(CI_DIR)/early_tile_fast

# ----------------------------------------------------------------------------
# All groups, the longest chain first
# ----------------------------------------------------------------------------
# The adjacent-commit case on every top, the mended-fault cases on the
# delivered and mended tops, with their listed results, and the one-line
# faults against their cases, in one make, since all read the copies' source
# keys
ci-adjacent: eco-source base-source eco2-source
	$(MAKE) --no-print-directory -j 1 adjacent-check check-bad-adjacent mend-check check-bad-mend \
	  fault-check check-bad-faults

ci-groups: ci-bench-top ci-bench-tile ci-layout ci-grade ci-model ci-adjacent

ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory eco-source base-source eco2-source
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-groups
