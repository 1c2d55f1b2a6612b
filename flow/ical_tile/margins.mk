# ============================================================================
# margins.mk   Repair margins of the tile, in ps
# ============================================================================

export SETUP_SLACK_MARGIN        = 10
export HOLD_SLACK_MARGIN         = 15
ACCUMULATOR_SETUP_MARGIN        := 75
ACCUMULATOR_HOLD_MARGIN         := 45

# What the accumulator registers keep beyond the margins of every register
export ACCUMULATOR_SETUP_EXTRA  := $(shell expr $(ACCUMULATOR_SETUP_MARGIN) - $(SETUP_SLACK_MARGIN))
export ACCUMULATOR_HOLD_EXTRA   := $(shell expr $(ACCUMULATOR_HOLD_MARGIN) - $(HOLD_SLACK_MARGIN))

# The gradient's total and arrival count are accumulator recursions too. In
# the 9.0 GS/s grade's layouts their hold paths through the full adders lose
# up to 18.5 ps timed flat (run record fast_02), over the 15 ps of the other
# registers, so that grade keeps the accumulators' hold margin on them. The
# standard grade's layouts lose at most 3.1 ps there and keep none.
GRADE                           ?= standard
ifeq ($(GRADE),fast)
GRADIENT_HOLD_MARGIN            := $(ACCUMULATOR_HOLD_MARGIN)
export GRADIENT_HOLD_EXTRA      := $(shell expr $(GRADIENT_HOLD_MARGIN) - $(HOLD_SLACK_MARGIN))
else
export GRADIENT_HOLD_EXTRA      :=
endif
