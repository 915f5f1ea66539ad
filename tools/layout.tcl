# The layout tool buffers the inputs of hardened blocks, resets and the wires over
# blocks against crosstalk unless told not to. No limit of the design asks for it, and
# at the top it filled the channels with buffers.
proc layout_tool_settings {} {
  set_signoff_parts -noise_cures 0
}
