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

# the load path's handshake registers, fenced beside the load_valid and
# load_ready pins: the fence's x extent from the core margin, and its y
# extent about the pins, um
set load_fence_registers {u_load_path.in_ready$* u_load_path.out_valid$* u_load_path.second$* u_load_path.fire_q$*}
set load_fence_box {0 -6.0 14.0 8.0}

# top SRAMs: ray queue off the west edge, reorder pair at the notch's inner
# corner with room for the read registers between it and the notch
set queue_x 40.0
set reorder_gap 18.0

# The reorder pair is lifted off the notch's south edge, since at the edge it
# stood over u_core3's pin cluster and narrowed the links' way into it.
set reorder_lift 15.0

# The banks stand apart: abutting, the upper bank's lowest pin lay 0.06 um
# above the lower bank's edge, and its wire there broke M4 spacing.
set reorder_stack_gap 1.08

set macro_row_halo_x 1.08
set macro_row_halo_y 0.54

set clock_pin_layer M6
# supply: pitch of the M8 straps over the top's own logic; the regular M9
# pattern (pitch, and the first VSS strap's offset from the core area's
# edge); the M9 spine over each column of macros (strap width and pitch,
# straps a rail over a core and over an SRAM, the innermost strap's middle
# from the macros' middle, and the least distance from the outermost spine
# strap's middle to a regular strap's middle); the M8 straps over the cores
# (how far a VSS strap's middle lies below its VSS pin); and the pairs of M7
# straps in the band over the middle of each core
set m8_pitch 9.6
set m9_pitch 9.6
set m9_offset 4.0
set spine_width 2.0
set spine_pitch 3.0
set spine_straps 5
set sram_spine_straps 2
set spine_inner 3.0
set spine_clearance 4.0
set core_m8_below 1.2
set core_middle_pairs 5

# side of the window in the M7 blockage over each core's clk pin, um
set clock_pin_window 2.0
set max_routing_layer M7

# scan: chains 0 to 15 run through the cores, the top's own by clock
set scan_chains 20
source [file join $root_dir constraints rme_top.scan.tcl]
set scan_no_end {{_sync[./]stage\\?\[0\\?\]} {u_(rst|presetn)_p?clk[./]stage\\?\[0\\?\]}}

set place_density 0.65

# share of the channel between the north cores open to global placement
set channel_density 10

# the notch as cut from the core area, for the utilization
set notch [list [expr {$die_width - $notch_width - $core_margin}] [expr {$die_height - $notch_height - $core_margin}] \
             [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Clock tree. The cores' pins are off the tree while it is built (see
# core_clock.tcl). Built without insertion delays, the tree put each clock
# gate at the depth of the registers, and the gated registers of the pixel
# buffers came some 130 ps after the rest; with them, the tree balances the
# time behind each gate.
set tree_gate_latency [env_or PNR_TREE_GATE_LATENCY 1]

# Functional ECO rounds, each on the extracted wires of the one before: the
# routes of one round's repairs moved other paths by a few ps.
set eco_rounds 3
# Sign-off's timer read the top's worst setup path 6 ps below the flow's
# (load_data[0], -0.887 ps against +5.1 ps), so the rounds aim at 15 ps.
set eco_setup_margin 15
# ... which put back the buffers at input ports that their repairs took off
set eco_port_buffers 1
# The flow's extraction read the top's input paths up to 9.4 ps above
# sign-off in setup and 9.9 ps in hold at SS, and 2.6 ps in hold at FF, on
# the endpoints near the worst (R26). Setup and hold trade on these paths:
# from one filled layout, hold margins of 5, 7.5 and 10 ps at SS ended at
# setup +15.7, +11.9 and +8.0 ps (R27), so the rounds aim at 7.5 ps. That
# leaves 2.5 ps of setup at the largest setup spread and covers the hold
# spread of R24's worst endpoint (3.5 ps), not the largest. At FF more than
# 4 ps would cost the same ports setup at SS (see 17_eco_hold_ff.tcl).
set eco_hold_margin 7.5
set eco_ff_hold_margin 4
set eco_ff_hold_swaps_first 1
# Shift at FF: the scan paths have setup to spare at the shift clock, so
# their hold margin is not traded against setup. R39's worst path into a
# core's scan input read +0.1 ps on the flow's extraction and -1.6 ps in the
# own flat timing on sign-off's, so the round aims at 8 ps.
set eco_ff_shift_hold_margin 8
# Where hold buffers can't fit, a slower flavour of a cell on the path may
# take setup down to this (ps): 4 ps above the 6 ps by which sign-off read
# the worst setup below the flow
set eco_hold_swap_floor 10
# Each round ends with faster flavours on the paths that its routed wires
# left short of the setup margin (the last round had left +2.2 ps)
set eco_setup_flavours 1
# ... and a last round that widens the window between setup and hold on the
# worst hold path (flow/common/20_eco_window.tcl). On load_valid to
# u_load_path.in_ready sign-off read setup 1.5 ps (R39) and 3.9 ps (R40)
# below the flow and hold 2.3 and 5.4 ps below, so the round keeps setup
# 4 ps above the flow's zero while hold keeps its 7.5 ps.
set window_eco 1
set window_setup_margin 4

# The cores' own clock trunk (flow/top/core_clock.tcl): from the port on the
# west edge along the channel between the rows for the south cores, and up
# the west margin and along the corridor north of the cluster for the north
# ones. The top's registers lie this far (ps) from the cores' mean.
set core_clock_paths {
  u_core0 {{62.1 191.97}}
  u_core1 {{343.3 191.97}}
  u_core2 {{13.5 191.97} {13.5 385.0} {62.1 385.0}}
  u_core3 {{13.5 191.97} {13.5 385.0} {343.3 385.0}}
}
# At 100 um the repeaters' inputs read up to 49.5 ps at SS (R24), in the
# crowded corridors on both layers. The slew grows with the square of the
# wire, and the fit of the extracted chains (about 2.8 x (0.00092 L^2 +
# 0.079 L + 0.8) ps for L um from a BUFx12f) gives 33 ps at 75 um, which
# leaves 12 ps to the limit.
set core_clock_pitch 75.0
set core_clock_buffer BUFx12f_ASAP7_75t_L
set core_clock_delay BUFx4_ASAP7_75t_L
set core_clock_head BUFx12_ASAP7_75t_L

# Clock slew at the top, where routing added most to the tree's estimate:
# the tree aims at 70% of the limit, each gated tree's root buffer stands
# beside its clock gate, and an SRAM whose nearest leaf buffer stands over
# 25 um from its clock pin gets a second buffer beside the pin.
set tree_slew_share 0.7
# The tree's own estimate misses what the routed trunk layers add: spans of
# 90 to 125 um between tree buffers read 48 to 59 ps at their loads at SS
# (R33) against the 31.5 ps aimed at. The extracted fit above gives 33 ps at
# 75 um, so no span of the tree is longer.
set tree_buffer_distance 75.0
set gate_root_beside_gate 1
set sram_sibling_reach 25.0
set core_clock_offset [env_or PNR_CORE_CLOCK_OFFSET -20]
