# Flow settings that let signals route on M8, above the M7 limit; the
# floorplan check must refuse them.
export MAX_ROUTING_LAYER = M8
