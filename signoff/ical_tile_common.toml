# ============================================================================
# ical_tile_common.toml   Settings that both tile configurations share
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ----------------------------------------------------------------------------
# Port budgets, the top's share of the period outside the tile
# ----------------------------------------------------------------------------
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"
input_pct = [0, 30]
output_pct = [0, 40]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "snap_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "err_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = "cor_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = "cfg_w*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 45]


# ----------------------------------------------------------------------------
# Memories of the top that the tile's bench simulates
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["snap_wdata[0]", "snap_wdata[1]", "snap_wdata[2]", "snap_wdata[3]", "snap_wdata[31]"]
reason = "x16 is x times 16, so its four low bits are 0, and x2 never exceeds 16384, so its bit 15 is 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile needs no test-mode logic; the port is kept so that every tile meets the top with the same pins"
