# Before global route

# Pin access without a layer range finds no access point for rd_out[0] of
# a turned fakeram7_256x256, the pin 0.048 um from the macro's side, in
# any of the four turned orientations (DRT-0073); with a range it does.
# The flow's own call then keeps the range.
pin_access -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
