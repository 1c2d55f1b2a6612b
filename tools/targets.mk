# ============================================================================
# targets.mk   Timer command of the target checks
# ============================================================================
# Included by the project Makefile for its target checks. The flat timing
# and clock sessions run in the layout tool, whose timer reads both levels
# and their parasitics in seconds; the scripts keep to OpenSTA's commands.
# The hand-off view check runs in OpenSTA itself, the timer of the sign-off
# command, since it compares its sessions with the sign-off run's slacks.

TIMER_EXE      := laypnr
TIMER_THREADS  := 4
VIEW_TIMER_EXE := sta

# ----------------------------------------------------------------------------
# One timing session: $(call run_timer,SCRIPT,LOG)
# ----------------------------------------------------------------------------
# The script takes its inputs from the environment and fails on a missing
# one; the log is kept, and its tail shown on a failure.
define run_timer
$(TIMER_EXE) -exit -no_init -threads $(TIMER_THREADS) $(1) > $(2) 2>&1 || \
  (tail -20 $(2); echo "FAIL see $(2)"; exit 1)
endef

# ----------------------------------------------------------------------------
# One session of the view check: $(call run_view_timer,SCRIPT,LOG)
# ----------------------------------------------------------------------------
# The layout tool's timer adds a term for the inputs of a gate that switch
# together (set_joint_inputs, on by default), which OpenSTA and the sign-off
# run do not. On the fast top it made a hold path to s_axis_tready through
# an OA331 gate 2.9 ps faster than sign-off's, and the check failed on it;
# with the term off, the layout tool's arrival equalled OpenSTA's within
# 0.03 ps (run record fast_04). The layout tool also counts a hold budget
# from a reference register's late arrival less the reconvergence
# pessimism, where OpenSTA takes its early arrival; the check's numeric
# constraints follow OpenSTA there already. OpenSTA answers a pin's arrival
# only after a timing search has run, and crashes before it, so the check's
# script runs a search first.
define run_view_timer
$(VIEW_TIMER_EXE) -no_splash -no_init -exit -threads $(TIMER_THREADS) $(1) > $(2) 2>&1 || \
  (tail -20 $(2); echo "FAIL see $(2)"; exit 1)
endef
