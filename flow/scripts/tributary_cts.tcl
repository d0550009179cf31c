# CLOCK WIRE ESTIMATE
# The tree builder sizes its buffers from the clock wire estimate, which the
# platform takes at 51 ohm/um. Clock nets route on M4 to M6 here, so M5 is
# the better estimate.
set_wire_rc -clock -layer M5
