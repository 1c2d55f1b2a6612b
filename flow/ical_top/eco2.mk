# ============================================================================
# eco2.mk   Mask base of the 9.0 GS/s grade and metal-only ECO 2
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
# Each copy takes ECO 1's patches and then its own, in order: the grade's
# base adds the revision cells (base/), and ECO 2 adds its function on top
# of the base (eco2/). ECO 1's copy stays as it is, so release 1.2 rebuilds
# from the same sources.
BASE_BUILD      := build/ical_top_base
BASE_SOURCE     := $(BASE_BUILD)/source
BASE_PATCHES    := $(ECO_PATCHES) $(sort $(wildcard base/*.patch))
ECO2            := ical_top_eco2
ECO2_BUILD      := build/$(ECO2)
ECO2_SOURCE     := $(ECO2_BUILD)/source
ECO2_PATCHES    := $(BASE_PATCHES) $(sort $(wildcard eco2/*.patch))
ECO2_NAME       := ical_top_fast-eco2

BASE_RTL_SOURCES := $(TOP_RTL_SOURCES) rtl/ical_revision_bit.sv
BASE_SOURCES     = $(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(BASE_RTL_SOURCES))
ECO2_SOURCES     = $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(BASE_RTL_SOURCES))

.PHONY: base-source eco2-source eco2-design

# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
rm -rf $(1) && mkdir -p $(1)
git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C $(1)
for patch in $(2); do patch -p1 -s -N -d $(1) < $$patch || exit 1; done
sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(1)/\1/#g' $(1)/design.json
endef

$(BASE_BUILD)/keys/source.key: FORCE
	$(call stage_key,$(shell git ls-files $(ECO_COPIED)) $(BASE_PATCHES) flow/ical_top/eco2.mk)

$(BASE_SOURCE)/design.json: $(BASE_BUILD)/keys/source.key
	$(forget_key)
	$(call patched_copy,$(BASE_SOURCE),$(BASE_PATCHES))
	$(record_key)

$(ECO2_BUILD)/keys/source.key: FORCE
	$(call stage_key,$(shell git ls-files $(ECO_COPIED)) $(ECO2_PATCHES) flow/ical_top/eco2.mk)

$(ECO2_SOURCE)/design.json: $(ECO2_BUILD)/keys/source.key
	$(forget_key)
	$(call patched_copy,$(ECO2_SOURCE),$(ECO2_PATCHES))
	$(record_key)

base-source: $(BASE_SOURCE)/design.json

eco2-source: $(ECO2_SOURCE)/design.json

ifeq ($(GRADE),fast)
$(TOP_KEYS)/synth.key: | $(BASE_SOURCE)/design.json
endif

# Design file of ECO 2 at the grade's clock, rewritten only when its content
# changes
ECO2_PERIOD_PS  := 888

$(ECO2_BUILD)/design.json: FORCE | $(ECO2_SOURCE)/design.json
	+@mkdir -p $(@D) && python3 scripts/grade_design.py --design $(ECO2_SOURCE)/design.json \
	  --period-ps $(ECO2_PERIOD_PS) --output $@.new > /dev/null && \
	  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

eco2-design: $(ECO2_BUILD)/design.json
