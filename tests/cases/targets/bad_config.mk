# Top settings that let signals onto M8; the target check must fail its routing layer item
export MAX_ROUTING_LAYER = M8
