# ============================================================================
# targets.mk   Timer command of the target checks
# ============================================================================
# Included by the project Makefile for its target checks. The flat timing
# and clock sessions run in the layout tool, whose timer reads both levels
# and their parasitics in seconds; the scripts keep to OpenSTA's commands.

TIMER_EXE      := laypnr
TIMER_THREADS  := 4

# ----------------------------------------------------------------------------
# One timing session: $(call run_timer,SCRIPT,LOG)
# ----------------------------------------------------------------------------
# The script takes its inputs from the environment and fails on a missing
# one; the log is kept, and its tail shown on a failure.
define run_timer
$(TIMER_EXE) -exit -no_init -threads $(TIMER_THREADS) $(1) > $(2) 2>&1 || \
  (tail -20 $(2); echo "FAIL see $(2)"; exit 1)
endef
