# ============================================================================
# eco2_global_route.tcl   Base top's global route, ECO 2's nets held low
# ============================================================================
# The base of the 9.0 GS/s grade keeps the nets that ECO 2 will touch in the
# layers that the ECO may change, so that rewiring them leaves the upper
# metals as they are. The layers are kept in the database, and nets behind
# buffers that later repairs add take them over.

source flow/ical_top/eco2_nets.tcl
source tools/eco2_layers.tcl

set eco2_nets [eco2_nets [ord::get_db_block]]
set kept [lsort -unique [lmap role {trim_d cmt_d host_d pending_d commit_low trim_low reset_high shift_net} {
  dict get $eco2_nets $role
}]]
keep_in_layers $kept $::env(ECO2_ROUTING_LAYERS)
utl::info FLW 987 "[llength $kept] nets of ECO 2 kept in $::env(ECO2_ROUTING_LAYERS): [join [lmap net $kept { $net getName }] {, }]"
