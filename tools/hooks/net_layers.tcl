# ============================================================================
# net_layers.tcl
# Routing layers and length bounds for chosen nets
# ============================================================================

# laypnr keeps per-net layer ranges and length bounds through global and
# detailed routing, and gives nets with a length bound the first tracks.
proc anole_net_layers { nets layers max_lengths } {
  foreach net $nets length $max_lengths {
    set_net_routing -layers $layers -max_length $length [get_nets $net]
  }
}
