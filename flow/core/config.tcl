# Core level settings

# outline: 3:2 on whole sites and rows, fixed at RTL freeze so that cells,
# taps and macros of the placed core fill 62% of it
set die_width 269.46
set die_height 179.55
set core_margin 0.54
set target_utilization 62

# south row of banks: channel beside the occupancy bank and between each facing pair
set occupancy_channel 17.82
set bank_channel 18.36

# north-east weight pair and the gap below the state SRAM
set weight_channel 21.6
set state_gap 16.2

# rows stop this far from a macro: wider across, to keep the M4 pin edges free
set macro_row_halo_x 1.62
set macro_row_halo_y 0.54

# ports on the north edge, western part
set pin_edge top
set pin_span {0.54 70.0}
set clock_pin_layer M6
set clock_pin_x 35.0

set max_routing_layer M6

# scan
set scan_chains 4
set scan_no_end {{sync[^./]*[./]stage\\?\[0\\?\]} {u_reset[./]entry_rst}}

# global placement density
set place_density 0.65

# chains of each clock port
set scan_domains {clk {0 1 2 3}}

# clock slew: an SRAM whose nearest leaf buffer stands over 25 um from its
# clock pin gets a second buffer beside the pin (the stepper's state SRAM
# read 45.5 ps at SS, 30.6 um from its leaf buffer, with one)
set sram_sibling_reach 25.0

# ECO hold margins at SS and FF: the flow's extraction read the core's hold
# up to 3.5 ps above sign-off on the endpoints near the worst (R26)
set eco_hold_margin 7
set eco_ff_hold_margin 7
