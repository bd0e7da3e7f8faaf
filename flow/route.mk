# Routing settings

export ROUTING_LAYER_ADJUSTMENT = 0.25
