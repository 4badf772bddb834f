# Clock tree settings

# Price clock wires on M5, where the tree is routed, in place of the platform's estimate
set_wire_rc -clock -layer M5
