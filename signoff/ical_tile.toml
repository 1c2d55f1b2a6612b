# ============================================================================
# ical_tile.toml   Sign-off configuration of the phase tile
# ============================================================================

include = ["signoff/ical_tile.limits.toml", "signoff/ical_tile_common.toml"]
design  = "designs/ical_tile.json"

[files]
synth = "build/ical_tile/synth.v"
def   = "build/ical_tile/results/asap7/ical_tile/base/6_final.def"
gds   = "build/ical_tile/results/asap7/ical_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ical_tile.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/ical_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals of release 1.1 (specification, section 7.5)
# ----------------------------------------------------------------------------
[[goal]]
figure = "placed_cells"
max    = 26000

[[goal]]
figure = "power_mw"
max    = 11.28
