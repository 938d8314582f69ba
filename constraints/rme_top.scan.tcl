# rme_top scan chains by clock, for both modes' SDC and the flow's settings
# Chains 0 to 15 run through the cores, four to a core, and shift on clk.
# The top's own chains are stitched within one clock each.
set core_scan_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set scan_domains {clk {16 17 18} pclk {19}}
