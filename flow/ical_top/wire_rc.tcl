# ============================================================================
# wire_rc.tcl   Wire parasitics of the top, M8 and M9 included
# ============================================================================

source flow/common/wire_rc.tcl

# The platform gives the supply layers no resistance, which stops the
# drop analysis. The resistances are those of the extraction rules, the
# capacitances those of M7.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

