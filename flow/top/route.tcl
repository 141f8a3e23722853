# capacity held back on each layer for the detailed router; above M2 a
# tenth, since with a quarter the top on the frozen RTL's slice views kept
# 5,848 overflow after 12 extra iterations, where the grant queues met the
# crossing of the middle channels, and with a tenth 164 after 30
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

# the global router takes a hardened block's obstructions onto the layer
# above them as well, and wholly where that layer is the top routing layer,
# so with the slices blocking M1 to M6 it had no M7 over them and sent every
# net of the lower row down the channels beside the slices; it routes with
# the slices taken as plain cells, whose obstructions block M1 to M6 alone,
# and the slices are blocks again before anything else reads them
proc route_over_slices {args} {
    set master [[ord::get_db] findMaster voq_slice]
    $master setType CORE
    catch {global_route {*}$args} message options
    $master setType BLOCK
    return -options $options $message
}
