# ECO round for hold at FF in functional mode. The functional rounds time SS
# alone, as sign-off does, one corner a session; the top's input ports then
# kept the least hold at FF (0.7 ps), where their budget's reference register
# comes soonest against the capturing one. Setup is met by far at FF, but
# the round's cells cost setup at SS on the same ports: with a margin of
# 5 ps they took the ray inputs to -5.9 ps at SS, with 2 ps to none (+5.1).

# The shortfalls at FF are a few ps, and one hold buffer costs some 29 ps
# of setup at SS on the top's input ports (R35's load_valid to
# u_load_path.in_ready went from +10.5 to -17.9 ps for 1.3 ps of hold), so
# a level may take slower flavours first (eco_ff_hold_swaps_first).
set ::env(PNR_CORNER) FF
source [file join [file dirname [info script]] route_setup.tcl]
set_thread_count [env_or PNR_ROUTE_THREADS 8]
set ::grade_corner fast
open_previous
routing_layers
keep_trunk_layers

set eco_hold_swaps_first [expr {[info exists eco_ff_hold_swaps_first] && $eco_ff_hold_swaps_first}]
eco_round -1000 [env_or PNR_ECO_FF_HOLD_MARGIN [expr {[info exists eco_ff_hold_margin] ? $eco_ff_hold_margin : 2}]]
save_stage
