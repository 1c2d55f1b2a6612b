# ============================================================================
# ical_top.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/ical_top.limits.toml"
design  = "design.json"

[files]
synth = "build/ical_top/synth.v"
def   = "build/ical_top/results/asap7/ical_top/base/6_final.def"
gds   = "build/ical_top/results/asap7/ical_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ical_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ical_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ical_tile"
lef  = "build/ical_tile/views/ical_tile.lef"
gds  = "build/ical_tile/results/asap7/ical_tile/base/6_final.gds"
lib  = { slow = "build/ical_tile/views/ical_tile_ss.lib", typical = "build/ical_tile/views/ical_tile_tt.lib", fast = "build/ical_tile/views/ical_tile_ff.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"
