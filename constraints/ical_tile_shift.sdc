# ============================================================================
# ical_tile_shift.sdc   Phase tile constraints, mode shift
# ============================================================================
# Times in ps and loads in fF. The functional ports keep their shares of the
# period, now 10 ns; the scan ports have 3 ns outside the tile each way.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held for the whole test, as the top's test controller does.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces on clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional inputs and outputs, as in mode func
set inputs [get_ports {rst_n seq_step_en seq_clear seq_finish seq_corr cmt_stb cmt_host
  smp_x[*] smp_valid snap_rdata[*] bin_we bin_addr[*] bin_data[*] err_we err_addr[*] err_data[*]
  res_idx[*] cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {cor_y[*] cor_valid snap_wdata[*] res_data[*] res_valid cfg_rdata[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
