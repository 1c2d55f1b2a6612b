# ============================================================================
# ical_top.toml   Sign-off configuration of the top level
# ============================================================================

# The supply sources are the bump sites, written from the placed layout by
# flow/ical_top/bump_sources.py; the check rebuilt holds the committed list
# to the layout's.
include = ["signoff/ical_top.limits.toml", "signoff/ical_top_common.toml", "signoff/ical_top_bumps.toml"]
design  = "design.json"

# The layout is the ECO stage's, which repairs the routed database of the
# flow; 'base' names the flow's own.
[vars]
stage = "eco"

[files]
synth = "build/ical_top/synth.v"
def   = "build/ical_top/results/asap7/ical_top/$stage/6_final.def"
gds   = "build/ical_top/results/asap7/ical_top/$stage/6_final.gds"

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
# Goals of release 1.1 (specification, section 7.5)
# ----------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 145.7

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/ical_top_bumps.toml"
built     = "build/ical_top/power_sources.toml"
