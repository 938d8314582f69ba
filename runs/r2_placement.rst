R2: both levels placed at 1.35 GHz
==================================

The R1 netlists were taken through floorplan, taps, power grid, scan swap,
global placement, chain stitching, repair and detailed placement. Timing is
the flow's own at SS with the grade's derates and uncertainty, ideal clocks
and wires estimated from placement.

=========  ===========  =======  =========  ============
level      setup WNS    TNS      hold WNS   utilization
=========  ===========  =======  =========  ============
rme_core   +15.8 ps     0        -8.1 ps    65.2%
rme_top    -70.8 ps     -361 ps  +18.7 ps   67.9%
=========  ===========  =======  =========  ============

Core. After repair_design alone the core was at -100.9 ps; a setup repair
brought it to +16 ps. The placement is within the 5% of the period that the
trial asks for. Utilization is 65.2% in the plan's 263 x 175 um, over the
62% target, so the floorplan check failed on this run; the outline is fixed
from this netlist at RTL freeze (R6).

Top. The worst paths were in the link to ``u_core0``, which runs down the
west margin. The first placement was at -1,246 ps, because the placer spread
the link's pipeline registers along the margin. Fences for the link
registers of ``u_core0`` and ``u_core1``, with the placer's buffers taken
back out of them before each placement, a setup repair and a second limits
repair after legalization brought it to -70.8 ps. That is still outside the
5% (-37 ps) that the trial asks for.

Both chains were stitched by location: the core has 4 chains of 3,446 to
3,447 flops; the top has 16 chains through the cores and 4 of its own
(three on ``clk``, one on ``pclk``).
