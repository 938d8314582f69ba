R6: core outline at RTL freeze
==============================

The floorplan check failed on R2 and R3 because the placed core filled 65.2%
of the plan's 263 x 175 um, over the 62% target. From the placed area
(29,683 um2 of cells, taps and macros) the 3:2 outline on whole sites and
rows is 269.46 x 179.55 um, and the top's die grows to match.

The whole core flow from the floorplan to GDS was re-run on the new outline
(about 5 minutes at 8 threads):

=====================  ======================  =======================
figure                 R3 (263 x 175 um)       R6 (269.46 x 179.55 um)
=====================  ======================  =======================
placed utilization     65.2%                   62.0%
placed setup WNS (SS)  +15.8 ps                +12.0 ps
final setup WNS (SS)   +5.0 ps                 +5.1 ps
final hold WNS         +12.4 ps (FF)           +13.9 ps (FF)
router violations      0                       0
final utilization      69%                     65%
=====================  ======================  =======================

The floorplan check passes (utilization 62.0%, no row piece under 14 um,
four chains of 3,446 to 3,447 flops), and the early sign-off on the placed
database passes lock, placement (taps), exceptions, constrained and sdc.
