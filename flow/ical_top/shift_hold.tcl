# ============================================================================
# shift_hold.tcl   Hold repair of mode shift
# ============================================================================
# Mode func holds scan_en at 0, so no repair of that mode sees the scan
# enable network. This session times the stage's database in mode shift
# alone and repairs hold there, with the stage's hold margin. It runs after
# the clock tree on placement estimates, and after the ECO on extracted
# routes, where the moved cells are routed again. The database is written
# back in place; the stage's constraints file stays that of mode func.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SHIFT_HOLD_DB) $::env(SHIFT_HOLD_SDC)
source flow/common/dont_use.tcl
set routed [expr {$::env(SHIFT_HOLD_ROUTED) == 1}]

# Mode shift replaces mode func in this session.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_HOLD_CONSTRAINTS)
set_propagated_clock [all_clocks]

set checks [open $::env(SHIFT_HOLD_CHECKS) w]

proc record {checks stage routed} {
  if {$routed} {
    set spef $::env(SHIFT_HOLD_SPEF)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    puts $checks [format "shift_%s_%s_hold_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
  }
  puts $checks [format "shift_%s_hold_tns_ps %.1f" $stage [total_negative_slack -min]]
  flush $checks
}

record $checks before $routed
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/shift_hold_$::env(SHIFT_HOLD_STAGE)_before.rpt

# Repair
if {$routed} {
  remove_fillers
  global_route -start_incremental
}
set cells_before [llength [[ord::get_db_block] getInsts]]
set margin [expr {$routed ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

# After a functional ECO only the nets that it changed may take hold
# buffers; every other net and every cell stays as it is.
set held {}
set locked {}
if {[info exists ::env(SHIFT_HOLD_OPEN_NETS)]} {
  set names [open $::env(SHIFT_HOLD_OPEN_NETS)]
  set open [dict create]
  foreach name [split [read $names] "\n"] {
    dict set open $name 1
  }
  close $names
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
repair_timing -hold -hold_margin $margin -verbose
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $checks "shift_cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
flush $checks

if {$routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/shift_hold_drc.rpt -verbose 1
  set drc [open $::env(REPORTS_DIR)/shift_hold_drc.rpt]
  puts $checks "shift_router_violations [regexp -all {violation type} [read $drc]]"
  close $drc
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

record $checks after $routed
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/shift_hold_$::env(SHIFT_HOLD_STAGE)_after.rpt

write_db $::env(SHIFT_HOLD_OUTPUT)

# Both modes on the written database
source flow/common/time_modes.tcl
time_modes $checks shift_$::env(SHIFT_HOLD_STAGE) shift [expr {$routed ? $::env(SHIFT_HOLD_SPEF) : ""}] \
  func $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_SDC)
close $checks
