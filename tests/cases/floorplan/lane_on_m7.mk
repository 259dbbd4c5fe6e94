# Lane routed up to M7

# The lane limit is M6, so the floorplan check must fail on the signal layers.
export MAX_ROUTING_LAYER = M7
