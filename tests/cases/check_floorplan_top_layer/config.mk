# Slice settings with signals allowed one layer too high

export DESIGN_NAME = xbar_slice
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
