# ============================================================================
# picture.tcl   Small picture of a finished layout for the documents
# ============================================================================
# Run by openroad, which draws; the layout tool has no picture command. The
# supply grid is left out, since over a macro it hides everything else.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show "source $::env(PICTURE_SCRIPT_DIR)/picture_view.tcl" false
