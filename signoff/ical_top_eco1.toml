# ============================================================================
# ical_top_eco1.toml   Sign-off configuration of the top after ECO 1
# ============================================================================

# ECO 1 is a variant of the top: the same locked limits, the patched copy of
# the sources, and the layout of the ECO stage on release 1.1's routed top.
include = ["signoff/ical_top.limits.toml", "signoff/ical_top_common.toml", "signoff/ical_top_bumps.toml", "signoff/ical_top_eco1_frozen.toml"]
name    = "ical_top-eco1"
design  = "$source/design.json"

[vars]
source = "build/ical_top_eco1/source"

[files]
synth = "build/ical_top_eco1/synth_named.v"
def   = "build/ical_top/results/asap7/ical_top/eco1/6_final.def"
gds   = "build/ical_top/results/asap7/ical_top/eco1/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ical_top.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/ical_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "ical_tile"
lef  = "build/ical_tile/views/ical_tile.lef"
gds  = "build/ical_tile/results/asap7/ical_tile/base/6_final.gds"
lib  = { slow = "build/ical_tile/views/ical_tile_ss.lib", typical = "build/ical_tile/views/ical_tile_tt.lib", fast = "build/ical_tile/views/ical_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan port budgets of mode func
# ----------------------------------------------------------------------------
# Mode func: the scan chains carry no data but stay timed, a tenth of the
# period outside the top. scan_en and test_mode are held at 0.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.094]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.094]

# ----------------------------------------------------------------------------
# Goals of ECO 1 (specification, section 10.4)
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1246

[[goal]]
figure = "cells_removed"
max    = 448

[[goal]]
figure = "nets_rerouted"
max    = 4298

[[goal]]
figure = "power_mw"
max    = 145.7

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/ical_top_bumps.toml"
built     = "build/ical_top/power_sources.toml"

[[rebuilt]]
committed = "signoff/ical_top_eco1_frozen.toml"
built     = "build/ical_top_eco1/frozen.toml"
