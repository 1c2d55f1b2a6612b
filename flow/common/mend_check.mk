# ============================================================================
# mend_check.mk   Mended-fault cases on the mended and delivered tops
# ============================================================================

# ----------------------------------------------------------------------------
# Delivered copies
# ----------------------------------------------------------------------------
# Each mended copy with its mends taken back, last applied first, and its
# design file pointed at the new copy. In the 9.0 GS/s copy the grade's own
# patches changed lines next to the mends after they were applied, so the
# mends are taken back with a fuzz of 3. To prove the result exact, the mends
# are applied again to a second copy, which must equal the mended one.
MEND_DIR          ?= build/mend
MEND_ECO1_MENDS    = mend/rtl_standard.patch $(MEND_PATCHES)
MEND_ECO2_MENDS    = $(MEND_PATCHES)
MEND_PATCH         = patch -p1 -s -F 3 --no-backup-if-mismatch

# $(call delivered_copy,MENDED,FOLDER,PATCHES)
define delivered_copy
rm -rf $(2) $(2)_again && mkdir -p $(2) && cp -r $(1)/. $(2)
for patch in $(3); do $(MEND_PATCH) -R -d $(2) < $$patch || exit 1; done
cp -r $(2) $(2)_again
for patch in $$(printf '%s\n' $(3) | tac); do $(MEND_PATCH) -d $(2)_again < $$patch || exit 1; done
diff -r -q $(1) $(2)_again && rm -rf $(2)_again
sed -i -e 's#"$(1)/#"$(2)/#g' $(2)/design.json
! grep -q '"$(1)/' $(2)/design.json
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every case on all four tops, each at its grade's clock. A run is a test,
# with its variant after a colon, and its log is DESIGN.TEST_VARIANT.log.
MEND_RUNS          = host_commit carrier_first_set trim_setting:a trim_setting:b track_shift \
                     ready_broadcast:a ready_broadcast:b
MEND_DESIGNS       = eco1:$(ECO_SOURCE):0.941 eco2:$(ECO2_SOURCE):0.888 \
                     eco1_delivered:$(MEND_DIR)/eco1_delivered:0.941 eco2_delivered:$(MEND_DIR)/eco2_delivered:0.888
MEND_LOGS          = $(MEND_DIR)/logs
MEND_TABLE         = python3 scripts/mend_check.py table --logs $(MEND_LOGS) \
                     --designs $(foreach entry,$(MEND_DESIGNS),$(firstword $(subst :, ,$(entry)))) \
                     --runs $(subst :,_,$(MEND_RUNS))

.PHONY: mend-check check-bad-mend

mend-check: $(ECO_SOURCE)/design.json $(ECO2_SOURCE)/design.json
	rm -rf $(MEND_DIR) && mkdir -p $(MEND_LOGS)
	$(call delivered_copy,$(ECO_SOURCE),$(MEND_DIR)/eco1_delivered,$(MEND_ECO1_MENDS))
	$(call delivered_copy,$(ECO2_SOURCE),$(MEND_DIR)/eco2_delivered,$(MEND_ECO2_MENDS))
	for entry in $(MEND_DESIGNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%%:*}; period=$${rest#*:}; \
	  python3 scripts/mend_check.py files --design $$source/design.json --bench bench/ical_mend_tb.sv \
	    --models $(ADJACENT_MODELS) --output $(MEND_DIR)/$$name.f || exit 1; \
	  for run in $(MEND_RUNS); do \
	    test=$${run%%:*}; variant=$${run#$$test}; variant=$${variant#:}; \
	    log=$(MEND_LOGS)/$$name.$$test$${variant:+_$$variant}.log; start=$$(date +%s); \
	    $(call simulate_verdict,$(MEND_DIR)/$$name.f,ical_mend_tb,$$log,\
	      +test=$$test $${variant:++variant=$$variant} +period_ns=$$period); \
	    echo "run seconds $$(( $$(date +%s) - start ))" >> $$log; \
	  done; \
	done
	$(MEND_TABLE) --misses bench/mend_misses.txt > $(MEND_DIR)/table.txt; status=$$?; \
	  cat $(MEND_DIR)/table.txt; exit $$status

# The table on the same logs with a miss left out of the list, with a
# passing run listed as a miss, and with a run that has no log: all three
# must fail.
check-bad-mend:
	grep -v '^eco2_delivered *track_shift' bench/mend_misses.txt > $(MEND_DIR)/misses_short.txt
	cp bench/mend_misses.txt $(MEND_DIR)/misses_long.txt && echo 'eco1 track_shift' >> $(MEND_DIR)/misses_long.txt
	for list in short long; do \
	  $(MEND_TABLE) --misses $(MEND_DIR)/misses_$$list.txt > $(MEND_DIR)/bad_$$list.txt; status=$$?; \
	  grep UNEXPECTED $(MEND_DIR)/bad_$$list.txt; \
	  grep -q '^MEND FAIL' $(MEND_DIR)/bad_$$list.txt && test $$status -eq 1 || exit 1; \
	done
	$(MEND_TABLE) missing_run --misses bench/mend_misses.txt > $(MEND_DIR)/bad_missing.txt; status=$$?; \
	  grep UNEXPECTED $(MEND_DIR)/bad_missing.txt; \
	  grep -q '^MEND FAIL' $(MEND_DIR)/bad_missing.txt && test $$status -eq 1
	@echo "check-bad-mend: PASS (all three bad tables fail)"
