# Global routing layers

set_routing_layers -signal M2-M7

# Keep a quarter of M2 to M4 for the detailed router's pin access. Over the memories only M5 to M7
# are free, and M6 carries every east-west wire there, so the upper layers keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
