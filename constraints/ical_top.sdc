# ============================================================================
# ical_top.sdc   Top level constraints, mode func
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The period is a setting of the speed grade: 941 ps at 8.5 GS/s, 888 ps at 9.0 GS/s
set period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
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
# Scan is off in functional operation, and the tester moves scan_en only
# with both clocks on the 10 ns waveform. Its network is timed in mode shift
# alone, so its hold repair needs that mode. The SI pins keep their checks
# here, since the library gives each check of a scan flip-flop a copy with no
# condition, so the shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held at 1 for the whole test and at 0 outside it.
set_case_analysis 0 [get_ports test_mode]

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

# Samples, south edge
set_input_delay {*}$outside -max 376 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data[*] adc_valid}]

# Corrected samples, north edge
set_output_delay {*}$outside -max 424 [get_ports {cor_data[*] cor_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cor_data[*] cor_valid}]

# Trim codes, south edge
set_output_delay {*}$outside -max 518 [get_ports {trim_code[*] trim_stb}]
set_output_delay {*}$outside -min 0 [get_ports {trim_code[*] trim_stb}]

# Test ports. The chains carry no data in this mode, but the scan inputs
# and outputs stay timed, so that the shift paths get hold repair. The
# chains run between the west edge and flops and tiles anywhere on the die,
# so these ports get a tenth of the period outside. Chains 0 to 7 begin
# with fabric flops and are timed with the fabric ports.
set compute_scan {}
for {set chain 8} {$chain < 32} {incr chain} {
  lappend compute_scan "scan_in\[$chain\]"
}
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports $compute_scan]
set_input_delay {*}$outside -min 0 [get_ports $compute_scan]
set_output_delay {*}$outside -max [expr {0.10 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------
set fabric [at_mean_arrival fab_clk]

# Configuration stream in
set_input_delay {*}$fabric -max 2000 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$fabric -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]

# Configuration stream out
set_output_delay {*}$fabric -max 2000 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$fabric -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$fabric -max 2000 [get_ports m_axis_tready]
set_input_delay {*}$fabric -min 0 [get_ports m_axis_tready]

# Scan chains that begin with fabric flops, with the budget of the other
# scan inputs
set fabric_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric -max [expr {0.10 * $period}] $fabric_scan
set_input_delay {*}$fabric -min 0 $fabric_scan

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing passes a two-flop
# synchronizer or a Gray-coded FIFO pointer, so the setup check is replaced
# by a bound of one compute period that keeps pointer bits within a cycle of
# each other, and the hold check is meaningless.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# The reset pins are asynchronous and enter two-flop synchronizers in their
# own domains. They are clocked by the domain that they reset, so that the
# synchronizer inputs are constrained, but their paths are bounded by one
# compute period from the pin alone, and have no hold check, since the
# synchronizer resolves any arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
