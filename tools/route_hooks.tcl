# Router commands beyond OpenROAD's, as procs that the flow's stages call
# where they exist

# The routers and repairs keep the nets on the layer range, except on the
# way into a pin; nets behind new buffers take the range over.
proc keep_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
