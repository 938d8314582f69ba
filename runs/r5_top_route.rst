R5: top global route overflows
==============================

The top was taken through the clock tree and repair with the core's views
from R3 and stopped at global routing:

::

    [WARNING GRT-1285] 1541 nets must cross the edge of the area from (27.4, 193.8) to (302.1, 367.6) um,
    but at these settings the router counts 1164 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Congestion peaked at 221% at the north mouth of the 12 um channel between
``u_core2`` and ``u_core3``, where the link to ``u_core1`` enters the channel
right beside ``u_core3``'s own pin cluster. With every layer adjustment
removed 525 tracks still overflowed, so no router setting can fix it: the
floorplan needs more crossing capacity. Setup after the clock-tree repair was
-280 ps (TNS -31,430 ps). The tree balances the top's registers against the
cores' internal latency of about 350 ps, so the top's port registers sit at
700 to 750 ps of latency; two constraint faults added to it (the reset pins'
bound counted the clock latency, and the pclk chain's scan input was timed
from clk) and were fixed in the SDC.
