# ============================================================================
# ical_top_shift.sdc   Top level constraints, mode shift
# ============================================================================
# Times in ps and loads in fF. The functional ports keep the budgets of mode
# func; the scan ports have 3 ns outside the top each way.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock pins with one 10 ns waveform, so the two
# clocks are timed as related and the chains may pass from one to the other.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name fab_clk -period $period [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The snapshot memory has a typical view alone, so it takes twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Test mode is held at 1 by the tester for the whole test.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cor_data[*] cor_valid}]
set_load 20 [get_ports {trim_code[*] trim_stb}]

# ----------------------------------------------------------------------------
# Compute clock interfaces
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Scan chains
set compute_scan {}
for {set chain 8} {$chain < 32} {incr chain} {
  lappend compute_scan "scan_in\[$chain\]"
}
set_input_delay {*}$outside -max 3000 [get_ports $compute_scan]
set_input_delay {*}$outside -min 0 [get_ports $compute_scan]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable, which switches at the shift period between shift and capture
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional ports, as in mode func
set_input_delay {*}$outside -max 376 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data[*] adc_valid}]
set_output_delay {*}$outside -max 424 [get_ports {cor_data[*] cor_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cor_data[*] cor_valid}]
set_output_delay {*}$outside -max 518 [get_ports {trim_code[*] trim_stb}]
set_output_delay {*}$outside -min 0 [get_ports {trim_code[*] trim_stb}]

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------
set fabric [at_mean_arrival fab_clk]

set fabric_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan chains 0 to 7 begin with fabric flops
set fabric_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric -max 3000 $fabric_scan
set_input_delay {*}$fabric -min 0 $fabric_scan

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The scan hops between the clocks run from the lockup latches after the
# fabric flip-flops to SI pins on clk. Their hold is timed like any other.
set compute_data [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D"]
set fabric_data [get_pins -of_objects [all_registers -clock fab_clk -edge_triggered -cells] -filter "lib_pin_name == D"]

# While the chains shift, every flip-flop takes SI, so a path between the
# clocks into a D pin carries nothing. The timer still checks hold there,
# because the library gives each check of a scan flip-flop a copy with no
# condition, so hold is cut on these D pins alone. Setup into them stays
# timed. A capture across the clocks is not covered, as scan capture has no
# constraints.
set_false_path -hold -from [get_clocks fab_clk] -to $compute_data
set_false_path -hold -from [get_clocks clk] -to $fabric_data

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# The reset pins are asynchronous and enter two-flop synchronizers in their
# own domains. They are clocked by the domain that they reset, so that the
# synchronizer inputs are constrained, but their paths are bounded by one
# compute period from the pin alone, and have no hold check, since the
# synchronizer resolves any arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
