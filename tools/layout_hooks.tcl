# ===========================================================================
# layout_hooks.tcl  Layout tool commands behind the flow's procedures
# ===========================================================================

# Layer range of single nets, which the global and detailed router and the
# repairs keep to, apart from the way into each pin
proc keep_net_layers {nets layers} {
  if {[llength $nets] == 0} return
  set_net_routing -layers $layers [lmap net $nets { $net getName }]
}

