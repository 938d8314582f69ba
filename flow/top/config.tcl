# Top level settings

# L-shaped outline: the bounding box on whole sites and rows, and the notch
# cut from its north-east corner (40% of the width, 35% of the height)
set die_width 584.01
set notch_width 233.604

# The cluster ends at 377.46 um, and a notch of 35% that began just above it
# covered the east half of u_core3's pin cluster: those links then ran in the
# 7 um strip between the core and the notch, which overflowed. A height of
# 2237 rows leaves 15 um between the cluster and the notch.
set die_height 603.99
set notch_height 211.41
set core_margin 0.54
set target_utilization 70

# cores: 2x2, all R0, west margin and channels between them
set west_margin 27.0
set south_margin 6.48
set core_channel 11.88

# The south row's link registers at the core's end are fenced in the channel
# between the rows, from the link's way in to this far east of the core's
# west edge, the first half of its pin cluster.
set link_fence_width 35.0
set link_lane 8.0

# top SRAMs: ray queue off the west edge, reorder pair at the notch's inner
# corner with room for the read registers between it and the notch
set queue_x 40.0
set reorder_gap 18.0

# The reorder pair is lifted off the notch's south edge, since at the edge it
# stood over u_core3's pin cluster and narrowed the links' way into it.
set reorder_lift 15.0

set macro_row_halo_x 1.08
set macro_row_halo_y 0.54

set clock_pin_layer M6
set max_routing_layer M7

# scan: chains 0 to 15 run through the cores, the top's own by clock
set scan_chains 20
set scan_domains {clk {16 17 18} pclk {19}}
set scan_no_end {{_sync[./]stage\\?\[0\\?\]} {u_(rst|presetn)_p?clk[./]stage\\?\[0\\?\]}}

set place_density 0.65

# share of the channel between the north cores open to global placement
set channel_density 10

# the notch as cut from the core area, for the utilization
set notch [list [expr {$die_width - $notch_width - $core_margin}] [expr {$die_height - $notch_height - $core_margin}] \
             [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Clock tree. Balanced against the cores' own latency behind their clock
# pins (about 350 ps), the top's registers came some 620 ps after the root,
# and its ports lost about 140 ps to the derates, so the tree leaves that
# latency out.
set tree_block_latency [env_or PNR_TREE_BLOCK_LATENCY 0]
