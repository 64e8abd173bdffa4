# The platform's derating of 0.25 is kept on every layer. With it the block
# routes globally without overflow, at 48% of M2, 44% of M3 and at most 21%
# above, so no layer needs more.
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25

# Hold repair here aims 12 ps above the bar, which the partition's short
# paths keep once extracted (+8.4 ps at FF in release 1.1).
set grt_hold_margin 12
