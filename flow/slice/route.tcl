# capacity held back on each layer for the detailed router; M4 carries the
# bank pins and overflowed beside them first, so it keeps more
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.15
