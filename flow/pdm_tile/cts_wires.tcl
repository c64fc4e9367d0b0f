# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, against 19 on M5, where the tree is routed.
set_wire_rc -clock -layer M5
