# ical_tile_fast: phase tile of the 9.0 GS/s grade, placed eight times in ical_top_fast
kind = "block"
kit = "asap7"
cells = 52000                      # twice the tile's estimate of 26,000

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 82.350 um square, sized at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 6782
