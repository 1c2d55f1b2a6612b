# ============================================================================
# reference_check.tcl   Flow's and sign-off's port reference registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(SDC_FILE)
set corner $::env(PORT_REFERENCE_CORNER)
set arrivals [dict get [::clock_arrival::sinks clk] $corner]
set flow_pin [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
set signoff_pin [get_pins $::env(REFERENCE_SIGNOFF_PIN)]
if {[llength $signoff_pin] != 1 || ![dict exists $arrivals $signoff_pin]} {
  puts "FAIL reference: $::env(REFERENCE_SIGNOFF_PIN) is no register of the tree"
  exit 1
}

set flow_arrival [dict get $arrivals $flow_pin]
set signoff_arrival [dict get $arrivals $signoff_pin]
set difference [expr {abs($flow_arrival - $signoff_arrival)}]
puts [format "%s reference: at %s the flow takes %s (%.2f ps), sign-off %s (%.2f ps), %.2f ps apart, at most %.2f" \
  [expr {$difference <= $::env(REFERENCE_LIMIT_PS) ? "PASS" : "FAIL"}] $corner [get_full_name $flow_pin] \
  $flow_arrival [get_full_name $signoff_pin] $signoff_arrival $difference $::env(REFERENCE_LIMIT_PS)]
