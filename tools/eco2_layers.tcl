# ============================================================================
# eco2_layers.tcl   Routing layers of the nets that ECO 2 touches
# ============================================================================

proc keep_in_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets [$net getName]]
  }
}
