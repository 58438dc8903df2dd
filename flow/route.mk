# ROUTING
export MAX_ROUTING_LAYER = M7
export OR_SEED           = 7
