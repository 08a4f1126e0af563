# Route hooks of release 2.1's metal-only change for laypnr, sourced by
# flow/tfb_channel_metal/route.tcl through METAL_ROUTE_HOOKS.

# A layer range for the named nets, which the routers keep to
proc metal_hold_layers {names range} {
  set_net_routing -layers $range $names
}

# Antennas cured by metal bridges alone, so that no diode or repeater is added
set ::metal_detailed_route_args {-bridge_antennas}
