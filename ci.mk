# ============================================================================
# ci.mk   Continuous integration targets
# ============================================================================
# Three groups run side by side, each with its own output folder: the
# model's tests, the benches with coverage and mutants at both levels, and
# the tile's flow through placement with its checks, the own checks, and the
# top's early sign-off on its synthesized netlist, which CI does not place.

CI_DIR       := build/ci
CI_SIGNOFF_J := 4

.PHONY: ci ci-model ci-bench-top ci-bench-tile ci-layout ci-early-top

ci-model:
	python3 -m pytest -q tests/model

ci-bench-top:
	signoff run signoff/ical_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_J) --out $(CI_DIR)/bench_top

ci-bench-tile:
	signoff run signoff/ical_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_J) --out $(CI_DIR)/bench_tile

ci-early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/ical_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_DIR)/early_top

ci-layout:
	$(MAKE) --no-print-directory -j 1 ci-flow
	$(MAKE) --no-print-directory -j 1 check-reset check-scan-tile ci-early-top

ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j 4 --output-sync=target \
	  ci-model ci-bench-top ci-bench-tile ci-layout
