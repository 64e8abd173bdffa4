# The partitions block M1 to M6 under them, so the top's horizontal runs
# share the channels and margins on M2, M4 and M6 with the hub's own wires.
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
