# ============================================================================
# ical_tile_fast.toml   Sign-off configuration of the 9.0 GS/s tile
# ============================================================================

include = ["signoff/ical_tile_fast.limits.toml", "signoff/ical_tile_common.toml"]
design  = "build/ical_tile_fast/design.json"

[files]
synth = "build/ical_tile_fast/synth.v"
def   = "build/ical_tile_fast/results/asap7/ical_tile/base/6_final.def"
gds   = "build/ical_tile_fast/results/asap7/ical_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ical_tile.sdc"]
vars = { CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/ical_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals of the 9.0 GS/s grade (specification, section 11.4)
# ----------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 11.95
