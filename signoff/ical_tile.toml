# ============================================================================
# ical_tile.toml   Sign-off configuration of the phase tile
# ============================================================================

include = "signoff/ical_tile.limits.toml"
design  = "designs/ical_tile.json"

[files]
synth = "build/ical_tile/synth.v"
def   = "build/ical_tile/results/asap7/ical_tile/base/6_final.def"
gds   = "build/ical_tile/results/asap7/ical_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ical_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ical_tile_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"
