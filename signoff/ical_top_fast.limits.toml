# ical_top_fast: top level of the 9.0 GS/s grade, with eight tiles and eight SRAMs
kind = "block"
kit = "asap7"
cells = 36000                      # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.2        # 3 mW at 1.0625 GHz, scaled to 1.125 GHz

[timing]
max_delay_ns = 0.888               # crossings and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 0.424]
load_ff = 10

[[timing.port]]
name = "trim_*"
modes = ["func"]
output_ns = [0.0, 0.518]
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_engines"
min = 2
max = 4

[[goal]]
figure = "update_overhead_cycles"  # capture and combine
value = "bench_update_cycles - 6144 / bench_engines"
max = 502

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# Outline at RTL freeze: 362.286 x 255.420 um, from tiles sized at 58%
# utilization and channels within 12 um
[[goal]]
figure = "die_area_um2"
max = 92536
