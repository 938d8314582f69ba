# Top level settings

# L-shaped outline: the bounding box on whole sites and rows, and the notch
# cut from its north-east corner (40% of the width, 35% of the height)
set die_width 584.01
set die_height 591.30
set notch_width 233.604
set notch_height 207.09
set core_margin 0.54
set target_utilization 70

# cores: 2x2, all R0, west margin and channels between them
set west_margin 27.0
set south_margin 6.48
set core_channel 11.88

# fences for the south row's link registers reach this far east of the core
set link_fence_width 70.0

# top SRAMs: ray queue off the west edge, reorder pair at the notch's inner
# corner with room for the read registers between it and the notch
set queue_x 40.0
set reorder_gap 18.0

set macro_row_halo_x 1.08
set macro_row_halo_y 0.54

set clock_pin_layer M6
set max_routing_layer M7

# scan: chains 0 to 15 run through the cores, the top's own by clock
set scan_chains 20
set scan_domains {clk {16 17 18} pclk {19}}
set scan_no_end {{_sync[./]stage\\?\[0\\?\]} {u_(rst|presetn)_p?clk[./]stage\\?\[0\\?\]}}

set place_density 0.65

# the notch as cut from the core area, for the utilization
set notch [list [expr {$die_width - $notch_width - $core_margin}] [expr {$die_height - $notch_height - $core_margin}] \
             [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
