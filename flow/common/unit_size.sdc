# ============================================================================
# unit_size.sdc   Clock of a unit synthesized alone for its cell count
# ============================================================================

create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
