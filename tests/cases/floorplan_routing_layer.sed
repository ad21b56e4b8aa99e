s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/
