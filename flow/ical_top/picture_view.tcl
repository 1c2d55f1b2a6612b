# ============================================================================
# picture_view.tcl   Display settings and the image, inside the viewer
# ============================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
