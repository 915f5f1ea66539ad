# The layout tool buffers the inputs of hardened blocks, resets and the wires over
# blocks against crosstalk unless told not to. No limit of the design asks for it, and
# at the top it filled the channels with buffers.
#
# Its repairs may also take out the buffer that buffer_ports put behind a port, which
# sign-off wants at every port: the AHB inputs of the top lost theirs.
proc layout_tool_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# Nets that the routers and repairs keep to a range of layers, apart from the
# ways into their pins
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
