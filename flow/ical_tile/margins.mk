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
