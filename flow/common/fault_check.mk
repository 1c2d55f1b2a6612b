# ============================================================================
# fault_check.mk   One-line RTL faults against the cases that must show them
# ============================================================================
# Each fault of bench/faults.txt is put into a copy of the RTL of release
# 1.1, ECO 1 and ECO 2, and its case of the top-level bench runs on the top
# as it stands, where it must pass, and on the faulted copy, where it must
# fail with the bench's verdict. The released bench is locked to its twelve
# runs, so release 1.1 meets the case only here; the patched copies also run
# it in their sign-off bench.
FAULT_DIR       ?= build/faults
FAULT_LIST      := bench/faults.txt
FAULT_DESIGNS    = release11:design.json:0.941 eco1:$(ECO_SOURCE)/design.json:0.941 \
                   eco2:$(ECO2_SOURCE)/design.json:0.888
FAULT_TABLE      = python3 scripts/fault_check.py table --designs $(FAULT_DESIGNS) --faults $(FAULT_LIST)

.PHONY: fault-check check-bad-faults

fault-check: $(ECO_SOURCE)/design.json $(ECO2_SOURCE)/design.json
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/logs
	python3 scripts/fault_check.py prepare --designs $(FAULT_DESIGNS) --faults $(FAULT_LIST) \
	  --models $(ADJACENT_MODELS) --output $(FAULT_DIR)
	while read run list top plusargs; do \
	  $(call simulate_verdict,$(FAULT_DIR)/$$list,$$top,$(FAULT_DIR)/logs/$$run.log,$$plusargs); \
	  echo "$$run: $$(grep -E '^(BENCH|simulator exit)' $(FAULT_DIR)/logs/$$run.log | tr '\n' ' ')"; \
	done < $(FAULT_DIR)/runs.txt
	$(FAULT_TABLE) --logs $(FAULT_DIR)/logs > $(FAULT_DIR)/table.txt; status=$$?; \
	  cat $(FAULT_DIR)/table.txt; exit $$status

# The table with a faulted run's log replaced by its clean run's, and with a
# log missing: both must fail.
check-bad-faults:
	rm -rf $(FAULT_DIR)/bad_passed $(FAULT_DIR)/bad_missing
	cp -r $(FAULT_DIR)/logs $(FAULT_DIR)/bad_passed && cp -r $(FAULT_DIR)/logs $(FAULT_DIR)/bad_missing
	cp $(FAULT_DIR)/logs/eco1.trim_polarity.log $(FAULT_DIR)/bad_passed/eco1.trim_saturation_sign.log
	rm $(FAULT_DIR)/bad_missing/release11.trim_saturation_sign.log
	for bad in passed missing; do \
	  $(FAULT_TABLE) --logs $(FAULT_DIR)/bad_$$bad > $(FAULT_DIR)/bad_$$bad.txt; status=$$?; \
	  grep UNEXPECTED $(FAULT_DIR)/bad_$$bad.txt; \
	  grep -q '^FAULTS FAIL' $(FAULT_DIR)/bad_$$bad.txt && test $$status -eq 1 || exit 1; \
	done
	@echo "check-bad-faults: PASS (both bad tables fail)"

# ----------------------------------------------------------------------------
# The case in the patched copies
# ----------------------------------------------------------------------------
# The released case folders stay as released, and ECO 1 and ECO 2 read other
# values back in the post reads, so the case reaches each patched copy's
# tests/cases/ through a patch of its own: eco/ carries it from release 1.1
# to ECO 1 (and so to the 9.0 GS/s base), eco2/ from ECO 1 to ECO 2. make
# case-patches writes both from the generator of each copy; the model tests
# of each copy regenerate the case and fail when the patched files differ.
CASE_PATCH_DIR  := build/case_patches
CASE_PATCH_CASES := trim_polarity step_floor

# $(call case_patch,CASE,FROM_FOLDER,TO_FOLDER,PATCH,TITLE)
define case_patch
{ printf '%s\n\n' '$(strip $(5))'; \
  for file in $$(ls $(3)/$(1)); do \
    diff -u --label a/tests/cases/$(1)/$$file --label b/tests/cases/$(1)/$$file \
      $(2)/$(1)/$$file $(3)/$(1)/$$file; test $$? -le 1 || exit 1; \
  done; } > $(4).new && mv $(4).new $(4)
endef

.PHONY: case-patches

case-patches: $(ECO_SOURCE)/design.json $(ECO2_SOURCE)/design.json
	rm -rf $(CASE_PATCH_DIR) && mkdir -p $(CASE_PATCH_DIR)/eco1 $(CASE_PATCH_DIR)/eco2
	cd $(ECO_SOURCE) && python3 model/gen_cases.py $(CASE_PATCH_CASES) --output $(abspath $(CASE_PATCH_DIR)/eco1)
	cd $(ECO2_SOURCE) && python3 model/gen_cases.py $(CASE_PATCH_CASES) --output $(abspath $(CASE_PATCH_DIR)/eco2)
	$(foreach case,$(CASE_PATCH_CASES),\
	  $(call case_patch,$(case),tests/cases,$(CASE_PATCH_DIR)/eco1,eco/tests_$(case).patch,\
	    Case $(case) of ECO 1$(comma) written by make case-patches from model/gen_cases.py of the patched tree) && \
	  $(call case_patch,$(case),$(CASE_PATCH_DIR)/eco1,$(CASE_PATCH_DIR)/eco2,eco2/tests_$(case).patch,\
	    Case $(case) of ECO 2$(comma) written by make case-patches from model/gen_cases.py of the patched tree) && ) true
