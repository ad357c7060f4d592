# Repair settings of the place-and-route tool

# Keep repairs to the limits of the libraries and the constraints. The tool also cures nets
# that switching neighbours could throw, the inputs of hardened blocks and the wires over
# them, which no limit of the design asks for. On the top's global routes that buffered
# 7,021 nets over and into the slices.
proc repair_to_limits_only {} {
  set_signoff_parts -noise_cures 0
}
