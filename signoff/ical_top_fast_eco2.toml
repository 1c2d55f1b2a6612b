# ============================================================================
# ical_top_fast_eco2.toml   Sign-off configuration of ECO 2 on the base top
# ============================================================================

# ECO 2 is a variant of the 9.0 GS/s top: the grade's locked limits, the
# patched copy of the sources, and the layout of the ECO stage on the base
# top's routed database.
include = ["signoff/ical_top_fast.limits.toml", "signoff/ical_top_common.toml", "signoff/ical_top_bumps.toml"]
name    = "ical_top_fast-eco2"
design  = "build/ical_top_eco2/design.json"

[files]
synth = "build/ical_top_eco2/synth.v"
def   = "build/ical_top_fast/results/asap7/ical_top/eco2/6_final.def"
gds   = "build/ical_top_fast/results/asap7/ical_top/eco2/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ical_top.sdc"]
vars = { CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/ical_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "888" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name   = "ical_tile"
lef    = "build/ical_tile_fast/views/ical_tile.lef"
gds    = "build/ical_tile_fast/results/asap7/ical_tile/base/6_final.gds"
lib    = { slow = "build/ical_tile_fast/views/ical_tile_ss.lib", typical = "build/ical_tile_fast/views/ical_tile_tt.lib", fast = "build/ical_tile_fast/views/ical_tile_ff.lib" }
report = "build/signoff/ical_tile_fast/report.json"

# ----------------------------------------------------------------------------
# Scan port budgets of mode func
# ----------------------------------------------------------------------------
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0888]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0888]

# ----------------------------------------------------------------------------
# Metal only, against the base top
# ----------------------------------------------------------------------------
# Every cell of the base stays in its place, and the layers that the plan
# does not change (specification, section 12.4) keep every shape.
[frozen]
start  = "build/ical_top_fast/results/asap7/ical_top/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "ECO 2 changes metal 1 to metal 4 and their vias alone, so every base layer and the layers above metal 4 stay as in the base"

# ----------------------------------------------------------------------------
# Goals of ECO 2 (specification, section 12.4)
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

[[goal]]
figure = "power_mw"
max    = 156.0

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/ical_top_bumps.toml"
built     = "build/ical_top_fast/power_sources.toml"

# ----------------------------------------------------------------------------
# Host commit swept round the loop's last commit
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "ical_adjacent_tb"
files    = ["bench/ical_adjacent_tb.sv"]
plusargs = ["+first=-1 +last=-1", "+first=0 +last=0", "+first=1 +last=1",
            "+first=2 +last=2", "+first=3 +last=3", "+first=4 +last=4"]
