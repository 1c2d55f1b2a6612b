# ============================================================================
# eco.tcl   Timing repair on the extracted, routed top
# ============================================================================
# Run in a session of the flow on its routed database. The repaired layout
# is written as 5_route.odb and 5_route.sdc of the eco variant, which the
# flow's finishing steps then take as they are. Only cells that the repair
# adds, resizes or moves, and the nets on them, are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/common/dont_use.tcl

set checks [open $::env(REPORTS_DIR)/eco_checks.txt w]

# Worst slacks of both corners on the extracted wires. The timer sees an
# extraction only once it is written and read back as SPEF.
proc record {checks stage} {
  set spef $::env(ECO_RESULTS_DIR)/eco_$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach corner {slow fast} {
    puts $checks [format "%s_%s_setup_ps %.1f" $stage $corner [worst_slack -max -corner $corner]]
    puts $checks [format "%s_%s_hold_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
  }
  puts $checks [format "%s_setup_tns_ps %.1f" $stage [total_negative_slack -max]]
  puts $checks [format "%s_hold_tns_ps %.1f" $stage [total_negative_slack -min]]
  puts $checks "${stage}_slew_violations [sta::max_slew_violation_count]"
  puts $checks "${stage}_capacitance_violations [sta::max_capacitance_violation_count]"
  flush $checks
}

record $checks before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# On the extracted parasitics; the margins cover the difference between
# this extraction and sign-off's.
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# Electrical repair of two kinds of net alone, with every other net held so
# that nothing else moves. The repairs pass over nets that case analysis
# holds constant, and test_mode runs from its port buffer on the west edge to
# all eight tiles, so its case analysis is lifted here. The output port
# buffers are kept from the repairs since the floorplan, and one placed with
# its register in the spine drove scan_out[30] over 200 um.
set block [ord::get_db_block]
set repaired [list [[$block findITerm u_tile0/test_mode] getNet]]
set freed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend repaired [$bterm getNet]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      lappend freed [$iterm getInst]
    }
  }
}
# At the fast grade, every net that misses its slew or capacitance limit on
# the extracted wires is repaired too, since the flow repairs no slew after
# global routing; a spine net of the snapshot data once missed by 12 ps.
if {$::env(ECO_REPAIR_VIOLATORS)} {
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && [llength [get_pins -quiet $name]]} {
        set net [[$block findITerm $name] getNet]
        if {$net ne "NULL" && $net ni $repaired} {
          lappend repaired $net
          utl::info FLW 961 "$check violator $name: net [$net getName] is repaired"
        }
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {$net ni $repaired && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $freed {
  $inst setDoNotTouch 1
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(ECO_RESULTS_DIR)/maze.log -verbose 1

# A second repair where the routed layout misses the setup margin. The first
# times its new nets on global routes alone, and on a long port net that it
# buffered for slew the routed wires came out 23 ps short of the estimate
# (run record fast_02). This one times the extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS_DIR)/eco_routed.spef
read_spef $::env(ECO_RESULTS_DIR)/eco_routed.spef
set routed_setup [worst_slack -max -corner slow]
if {$routed_setup < $::env(ECO_SETUP_MARGIN)} {
  utl::info FLW 960 [format "routed setup %.1f ps is under the margin: repair on the extracted wires" $routed_setup]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_routed.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(ECO_RESULTS_DIR)/maze.log -verbose 1
  puts $checks [format "routed_slow_setup_ps %.1f" $routed_setup]
}

puts $checks "cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts $checks "router_violations [regexp -all {violation type} [read $drc]]"
close $drc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

record $checks after

write_db $::env(ECO_RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/5_route.sdc

# Both modes on the written database
source flow/common/time_modes.tcl
time_modes $checks eco func $::env(ECO_RESULTS_DIR)/eco_after.spef shift $::env(ECO_SHIFT_SDC)
close $checks
