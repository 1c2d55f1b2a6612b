# ============================================================================
# unit_size.sdc   Clock of a unit synthesized alone for its cell count
# ============================================================================

create_clock -name clk -period 941 [get_ports clk]
