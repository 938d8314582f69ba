R7: the top routes
==================

Starting from R5, the causes of the overflow at the channel mouth were read
from the congestion map and the placement picture, and fixed one at a time,
each judged at placement and global route (SS, ps; overflow in tracks):

=======  ===========================================  ==========  ==========  ========  ==============
run      change                                       placed WNS  tree WNS    overflow  routed WNS
=======  ===========================================  ==========  ==========  ========  ==============
r0       new core outline, old floorplan              -95.0       -383.7      3,526     (failed)
r1       15 um corridor under the notch, reorder      -90.8       -57.8       501       -72.9
         pair lifted, fences found behind reset gates
r3       fences keep an 8 um repeater lane            +20.9       -117.4      173       -73.3
r5       u_core1's far fence moved off the mouth      +26.6       -63.0       19        -47.2
r6       tree without the cores' latency              +26.6       -8.3        12        +0.3
rA       pins on tracks                               +31.9       -1.7        1         +1.7
=======  ===========================================  ==========  ==========  ========  ==============

The mouth overflowed because the placer filled the top of the channel with
``u_core3``'s link registers, pixel buffers and clock leaves, and
``u_core1``'s far fence sat right on the mouth, so that link crossed
``u_core3``'s pins there. A partial blockage keeps global placement out of the
channel and the far fence moved north-west of the mouth. ``u_core3``'s pins
were also partly under the notch, which began 7 um above the cluster; the die
grew to 603.99 um high for a 15 um corridor. A hard blockage at the mouth
(r4) failed legalization (DPL-0033) and was dropped, as was a run with delay
chains on the registers feeding the cores (r7: -96 ps, 205 overflow).

With the final settings, after the core's grid change, the whole top flow
from the floorplan to GDS ran in about 6 minutes at 8 threads:

=======  ==========  ==========
corner   setup WNS   hold WNS
=======  ==========  ==========
SS       +5.3        +31.9
TT       +152.8      +23.5
FF       +193.7      +14.2
=======  ==========  ==========

Open. The main route ends with 140 router violations, 132 of them at the 66
pixel pins on the notch edges, which the router treats as an obstruction
(DRT-9950), and 4 M7 shorts where the top's blockage over each core covers
the core's ``clk`` pin. The ECO rounds then raise the count to 1,332 (839 metal
spacing, 338 corner spacing, 71 shorts), almost all in the repeater areas of
the west margin and the channels, on nets the rounds did not touch; the
core's ECO rounds stay clean, and the cause is not found. The trunk report
finds 40 pieces of trunk below M6 longer than 2 um. The top's tree leaves
14,700 hold buffers, because it no longer balances against the cores.
