# ============================================================================
# time_modes.tcl   Worst slacks of both modes at both corners
# ============================================================================
# Sourced at the end of a repair session, once its database is written. The
# session's own mode is timed on its scenes; the other mode is read into a
# mode of its own, with a scene for each corner on the same libraries and
# extraction. The lines go to the checks file and to the log.

proc time_modes {checks stage mode spef other other_sdc} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s_%s_%s_setup_worst_ps %.1f" $stage $mode $corner [worst_slack -max -corner $corner]]
    lappend lines [format "%s_%s_%s_hold_worst_ps %.1f" $stage $mode $corner [worst_slack -min -corner $corner]]
  }

  set ::clock_tree_built 1
  read_sdc -mode $other $other_sdc
  set_mode $other
  set_propagated_clock [all_clocks]
  set spef_args {}
  if {$spef ne ""} {
    read_spef -name modes_extraction $spef
    set spef_args [list -spef modes_extraction]
  }
  foreach corner {slow fast} {
    set scene ${other}_$corner
    define_scene $scene -mode $other -liberty $::env([string toupper $corner]_LIB_FILES) {*}$spef_args
  }
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    set scene ${other}_$corner
    lappend lines [format "%s_%s_%s_setup_worst_ps %.1f" $stage $other $corner [worst_slack -max -scene $scene]]
    lappend lines [format "%s_%s_%s_hold_worst_ps %.1f" $stage $other $corner [worst_slack -min -scene $scene]]
  }
  foreach line $lines {
    puts $checks $line
    puts "time_modes: $line"
  }
  flush $checks
}
