# ============================================================================
# views.tcl   Abstract and timing view of a hardened level, one corner
# ============================================================================
# Run once per corner with CORNERS naming that corner alone: with several
# corners loaded, every view would get the slow corner's clock-to-output.
# VIEWS_SDC is the level's constraints without set_driving_cell, since a
# driver on the clock port would count into every arc of the model.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the clock's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib

if {$::env(VIEW_NAME) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
