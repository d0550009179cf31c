# WIRE ESTIMATE
# The links between the strip and the upper partitions run on M7 over the
# partitions, and the platform's estimate of 32 ohm/um, close to M2's,
# would buffer them for wires that they do not have. M5 lies between the
# strip's short nets and those links.
set_wire_rc -signal -layer M5
