# Flow settings that route signals above M7
export MAX_ROUTING_LAYER = M8
