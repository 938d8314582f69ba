R10: the top's clock tree against the cores, and the top's last misses
=====================================================================

R9 left the top at -72.6 ps setup (a core output into the link's input
stage), 14,700 hold buffers and over 2,000 router violations. Reading the
clock paths showed the cause of the first two: the top's tree was built
without the cores' latency, so each core's registers, about 350 ps (late,
SS) behind its ``clk`` pin, ran some 420 ps after the top's registers. That
also breaks the 120 ps skew across the hierarchy. The runs below restart
from the placed top of the commit before (8 threads), each with one change
more, and are judged at global route (``12_route_global``, SS, ps) unless
the row says final.

=====  =====================================================  ===============  ==============
run    change                                                 WNS / TNS        hold
=====  =====================================================  ===============  ==============
x1     tree balanced against the cores' latency (the tool's)  -66.0 / -21,151  -44.6
x2     cores' pins off the tree; own trunk to them; delay     -20.1 / -927     -1.6
       cells at the head of the register tree
x3     the tree balances the time behind clock gates          -42.4 / -12,618  -12.9
x4     FF cells with the FF derates in the two-corner repair  -41.1 / -3,102   +1.8
x5     a reset register in each link (RTL)                    -21.3 / -660     +2.4
       final, after the ECO rounds                            -14.7 / -33      +1.3
x6     x5 with the M7 window over each core's clk pin and     +3.0 / 0 final   +5.4
       the whole level routed again in each ECO round
=====  =====================================================  ===============  ==============

What each reading showed:

- x1: the tool's own balancing placed the core pins at 262 ps and spread the
  top's registers from 283 to 644 ps (CTS-0901), so skew at the top alone was
  361 ps.
- x2: the cores' pins, fed by repeater chains from the port, meet within
  8 ps at 279 to 287 ps (late, SS). Four delay cells at the head of the
  register tree bring the top's mean register latency to the cores' mean
  less 20 ps. The top's registers were then bimodal: 568 to 600 ps, and the
  pixel buffers' gated registers at 700 to 741 ps, because the tree, built
  without insertion delays, put each clock gate at the depth of the
  registers with its own four levels behind it.
- x3: built with the time behind the gates, the tree's skew is 25.7 ps. The
  misses moved to the port paths. Port budgets count from the mean register
  arrival, so a port path bears the late/early derate gap of the whole
  latency (about 0.17 x 600 = 105 ps at SS) on both its setup and its hold
  side, and hold repair had padded the inputs far past need: in the
  two-corner session the FF corner carried the SS aging derate (hold slack at
  FF 6.0 ps with it, 24.9 ps with the FF derates; 68.6 ps at SS).
- x4: with the FF cells at the FF derates, TNS fell from -12,618 to -3,102.
  The worst path was now the reset of the four links from one register
  (about 500 ps of repeaters): each link got a reset register of its own.
- x5: at the final stage the ECO round's incremental route left 1,180 router
  violations, almost all M1 spacing between router wires on M1 and cells
  that the round had added or moved. The four M7 shorts were the trunk's
  via onto each core's clk pin inside the M7 blockage over the core.

After x6 the grade moved signal wires to M2 and up (M1 only for the cells'
pins, as in the kit's stock flow), because a router wire on M1 across a
cell pin had broken V0.M1.AUX.3 in the core's GDS. The core, routed again on
M2 to M6, has no router violation, setup +5.0 ps at SS and hold +12.8 ps at
FF. The top on that core, all stages at 8 threads (final, SS):

=====  =====================================================  ===============  ==============
run    change                                                 WNS / TNS        hold
=====  =====================================================  ===============  ==============
main   as x6 (whole-level route in the ECO round)             -29.0 / -109.5   +16.1
x7     the ECO round routes incrementally again               -3.2 / -5.9      +12.4
x8     up to three functional ECO rounds                      -3.2 / -5.9      +12.4
x9     x8 with a setup margin of 15 ps before routing         -3.2 / -6.0      +12.2
x10    the load path's handshake registers fenced beside the  +5.1 / 0         +17.7
       load ports
=====  =====================================================  ===============  ==============

With signal wires from M2 the incremental ECO route stays at the main
route's 133 router markers, so the whole-level route was taken back; it had
moved a long broadcast from the dispatch register to the links to -29.0 ps.
The miss left in x7 to x9 was ``load_valid`` into the load path's
``out_valid`` and ``in_ready``: those registers stood 230 um east of their
ports, drawn by their fanout to the four links, and 130 ps of repeaters ate
the port budget. Fenced beside the ports (x10), every group of the top has
positive slack at SS on extracted wires:

==========  ==========  =========
endpoints   setup       hold
==========  ==========  =========
u_in        +17.8       +23.0
u_out       +92.4       +37.3
pix_rx      +46.0       +27.4
load_path   +5.3        +23.0
ray_queue   +5.1        +17.7
reorder     +5.4        +18.3
dispatch    +74.5       +31.5
==========  ==========  =========

The 133 router markers left are 132 between the 66 pixel ports and the
notch, which the router takes for an obstruction (DRT-9950: "no wire mends
them"; nothing is drawn in the notch), and one M4 spacing at the reorder
SRAM's pin edge.

Hold at FF was then the thinnest figure: +0.7 ps on ``ray_data[32]`` into
the ray queue's skid register. The ECO rounds time SS alone, one corner a
session as sign-off does, and a port's budget counts from a reference
register chosen in that session, so a session of both corners timed the
ports differently (x11: the functional rounds in a session of SS and FF
reported +0.1 ps setup, and the final SS timing read -17.4 ps). A round of
its own at FF after the SS rounds (``17_eco_hold_ff``) mends hold there:

=====  ===========================  ============  ===========  ===========
run    FF round's hold margin       setup SS      hold SS      hold FF
=====  ===========================  ============  ===========  ===========
x10    none                         +5.1          +17.7        +0.7
x12    5 ps                         -5.9          +18.3        +5.0
x13    2 ps                         +5.1          +18.3        +2.7
=====  ===========================  ============  ===========  ===========

At 5 ps the round's hold cells took the ray inputs past their budget at
SS: on these ports setup at SS and hold at FF leave a window of a few ps,
because both sides bear the derate gap of the clock latency. The main
build, all stages at 8 threads, gives the same files as x10 and x13 (the
DEF of each stage is byte for byte that of the experiment): setup +5.1 ps
at SS, +142.3 ps at TT, +199.2 ps at FF; hold +18.3 ps at SS, +14.7 ps at
TT, +2.7 ps at FF; 133 router markers.
