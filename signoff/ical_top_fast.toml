# ============================================================================
# ical_top_fast.toml   Sign-off configuration of the 9.0 GS/s top
# ============================================================================

# The grade takes ECO 1's function, the patched copy of the sources, and
# drops into release 1.2's place: its ports, pins, pin order and outline are
# those of release 1.2's routed top.
include = ["signoff/ical_top_fast.limits.toml", "signoff/ical_top_common.toml", "signoff/ical_top_bumps.toml"]
design  = "build/ical_top_fast/design.json"

[files]
synth = "build/ical_top_fast/synth.v"
def   = "build/ical_top_fast/results/asap7/ical_top/eco/6_final.def"
gds   = "build/ical_top_fast/results/asap7/ical_top/eco/6_final.gds"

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
# Mode func: the scan chains carry no data but stay timed, a tenth of the
# period outside the top. scan_en and test_mode are held at 0.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0888]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0888]

# ----------------------------------------------------------------------------
# Release 1.2's place on the chip
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ical_top/results/asap7/ical_top/eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.2's top on the chip, so its ports, pins, pin order and outline stay as routed in release 1.2"

# ----------------------------------------------------------------------------
# Goals of the 9.0 GS/s grade (specification, section 11.4)
# ----------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 156.0

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/ical_top_bumps.toml"
built     = "build/ical_top_fast/power_sources.toml"

[[rebuilt]]
committed = "flow/ical_top/release_1_2_pins.tcl"
built     = "build/ical_top_eco1/release_1_2_pins.tcl"
