# ============================================================================
# wire_rc.tcl   Wire parasitics of the top, M8 and M9 included
# ============================================================================

source flow/common/wire_rc.tcl

# The platform gives the supply layers no resistance, which stops the
# drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
