# horizontal layers
# The top's horizontal demand lies in the south channel, whose M2, M4 and M6 tracks are the only ones
# along the lane row, so the router keeps back less of those layers than of the vertical ones.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer $::env(HORIZONTAL_ADJUSTMENT)
}
