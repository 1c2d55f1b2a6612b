# ============================================================================
# ical_tile.sdc   Phase tile constraints, mode func
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The period is a setting of the speed grade: 941 ps at 8.5 GS/s, 888 ps at 9.0 GS/s
set period $::env(CLK_PERIOD_PS)
set setup_uncertainty 28
set hold_uncertainty 8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces on clk
# ----------------------------------------------------------------------------
# Every input is launched and every output captured by a register of the
# top. The delays are the top's share of the period, counted from the mean
# clock arrival at the tile's registers (the specification, section 7.2).
set outside [at_mean_arrival clk]

# With several corners in one session, at_mean_arrival ranks the registers
# by their distance from the mean at every corner, and can take one that
# sign-off, which times a corner at a time, finds far from its mean. Where
# the grade's flow settings name a corner, the flow takes the register
# nearest that corner's mean, as sign-off does at that corner. A session of
# that corner alone ranks the registers there already.
if {[info exists ::env(PORT_REFERENCE_CORNER)] && $::env(PORT_REFERENCE_CORNER) ne ""
    && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set sinks [::clock_arrival::sinks clk]
  set corner $::env(PORT_REFERENCE_CORNER)
  if {[dict size $sinks] > 1 && [dict exists $sinks $corner]} {
    set arrivals [dict get $sinks $corner]
    set mean [::clock_arrival::mean $arrivals]
    set reference ""
    set gap inf
    dict for {pin arrival} $arrivals {
      if {abs($arrival - $mean) < $gap} {
        set reference $pin
        set gap [expr {abs($arrival - $mean)}]
      }
    }
    set outside [list -clock clk -reference_pin $reference]
  }
}

# Sequencer broadcast
set sequencer [get_ports {seq_step_en seq_clear seq_finish seq_corr cmt_stb cmt_host}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $sequencer
set_input_delay {*}$outside -min 0 $sequencer

# Reset tree
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Sample path
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {smp_x[*] smp_valid}]
set_input_delay {*}$outside -min 0 [get_ports {smp_x[*] smp_valid}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {cor_y[*] cor_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cor_y[*] cor_valid}]

# Snapshot
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {snap_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {snap_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {snap_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {snap_rdata[*]}]

# Bin coefficients and error terms
set broadcast [get_ports {bin_we bin_addr[*] bin_data[*] err_we err_addr[*] err_data[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Results
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {res_idx[*]}]
set_input_delay {*}$outside -min 0 [get_ports {res_idx[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]

# Configuration: cfg_rdata follows cfg_addr through the read multiplexer, so
# the two budgets leave the tile a quarter of the period for that path.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {cfg_we cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_we cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_addr[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Test: scan_en and test_mode stay free in this mode, so that the shift
# paths are timed at the functional period and get hold repair.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
