# ============================================================================
# synth.tcl   Synthesis of one level at the slow corner
# ============================================================================
# Run by tools.mk as 'gatesyn tools/synth.tcl'; the inputs come from the
# environment that the make include sets.

set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)

# Libraries
read_liberty {*}$::env(SYNTH_LIBERTY)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Sources; hardened blocks named in SYNTH_BLACKBOXES stay instances
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_SOURCES)

# Registers stay one to one with the RTL, in their own polarity, so that
# scan, the equivalence check and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets a tie cell of its own, so that scan stitching
# can take the scan outputs over.
set_tie_cells -per_port

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates of the RTL stay, also one whose enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $gates
puts "synth.tcl: [llength $gates] clock gates kept"

# Build
file mkdir $reports
synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 4 > $reports/paths.txt
report_self_check > $reports/self_check.txt
write_netlist $netlist
