# ============================================================================
# ci.mk   Continuous integration targets
# ============================================================================
# Four groups run side by side, each with its own output folder: the
# model's tests, the benches with coverage and mutants, the tile's flow
# through placement with its checks and the own checks, and the top's early
# sign-off on its synthesized netlist, which CI does not place. The top's
# RTL is frozen at release 1.1 and its bench locked, so the top's bench,
# coverage and mutants run on the patched copy of ECO 1, and the released
# top keeps its lock and design checks.

CI_DIR       := build/ci
CI_SIGNOFF_J := 4

.PHONY: ci ci-model ci-bench-top ci-bench-tile ci-layout ci-early-top

ci-model: eco-source
	python3 -m pytest -q tests/model
	cd $(ECO_SOURCE) && python3 -m pytest -q tests/model

ci-bench-top: eco-source
	signoff run signoff/ical_top.toml --only lock,design -j $(CI_SIGNOFF_J) --out $(CI_DIR)/design_top
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_J) --out $(CI_DIR)/bench_eco1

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
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory -j 4 --output-sync=target \
	  ci-model ci-bench-top ci-bench-tile ci-layout
