# Clock wire estimate

# Estimate clock wires on M5, where the tree is routed, in place of the platform's 51 ohm/um.
# With the stock figure the builder sees a slower wire than the routed tree has and adds levels.
set_wire_rc -clock -layer M5
