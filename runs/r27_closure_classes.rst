R27: trunk layers, notch markers, the top's clock slew and ECO margins
======================================================================

Trials on the layouts of R22 (core) and R24 (top) and builds of commits
``b33c3b4`` to ``cdb9b3c`` with the short-step stepper, each stage at the
flow's eight threads unless a trial says otherwise. Figures are the flow's
timer at SS with the grade after the last stage, the router's own rule
check (``final_drc.rpt``), and the own trunk-layer check
(``checks/trunk_layers.py``) on the final DEF. Clock slews are OpenROAD's
timer on the flow's OpenROAD SPEF of the last slew survey, which equals
sign-off's but for its date (R26).

Clock trunk layers
------------------

The grade gives the global router the trunk layers for clock nets, but the
detailed router took short detours below them where the trunk layers were
crowded: 10 segments on M3 and M4 at the core's north edge (R22) and 104 on
M4 and M5 north of the top's cores (R24). Every routing stage now keeps the
trunk nets on their layers by the router's per-net layer range, except on
the way into a pin (``keep_trunk_layers``, ``tools/route_hooks.tcl``). From
R22's ``11_shift_hold`` at four threads, global and detailed routing with
the range left none of the core's 10 segments, with the same global-route
timing (-4.0 ps setup) and no router marker.

In the first build the top passed and the core kept one 0.14 um jog on M4
between two M5 tracks (``clknet_2_1__f__015900_``), made by the first ECO
round's incremental route. A last stage, ``19_route_repair``, now reroutes
every trunk net that dips below its layers away from its pins, and every
net at a router marker::

    route repair 1: trunk nets below their layers: 2 (clknet_0__015903_ clknet_2_1__f__015900_), nets at router markers: 1 (net32015 V5)
    route repair 2: trunk nets below their layers: 0 (), nets at router markers: 1 (net32015 V5)
    route repair 2: net32015 kept on M2 to M5
    route repair 3: trunk nets below their layers: 0 (), nets at router markers: 0 ()

The marker on ``net32015`` was the net's own: a jog between two M6 tracks
with two V5 cuts 64 nm apart, which the router drew again at another place
when the net was rerouted, and not once the net was kept below V5.

Markers at the notch
--------------------

The router counts the notch as an obstruction (DRT-9950), and R24's pixel
pins ended on its edges: each left a short and an end-of-line spacing
marker, and the wire that the router drew along the pin to its end touched
the edge too. On R24's ``18_eco_slew`` with the 66 pins moved inward and
their nets routed again, an inset of 48 nm left 66 metal spacing markers at
48 nm from the edge, since the obstruction counts as wide metal and M4's and
M5's spacing table asks 72 nm from it; an inset of 72 nm left none. The
pixel pins now end 72 nm short of the notch's edges, and the floorplan
check accepts a pixel pin that ends up to 0.1 um short of one. Both builds
had no router marker at the top.

The cores' trunk repeaters
--------------------------

At a pitch of 100 um the repeaters' inputs read 30.5 to 49.5 ps at SS on
R24. The slew grows with the square of the wire, so the pitch is now 75 um
(the derivation is in the plan). The first build at 75 um had the cores'
pins at 379 to 427 ps and setup -22.5 ps on the ports: with the latest pin
taken anew each round, ``u_core3`` and another pin took delay cells in turn,
and ``u_core3``'s chain ended in four of them. Tree stage alone, on that
build's placement (``9_cts``, four threads):

.. list-table::
   :header-rows: 1

   * - trial
     - repeaters (u_core3)
     - cores' pins (ps)
     - top's mean register latency (ps)
   * - pitch 100 um
     - 6
     - 289.9 to 297.1
     - 603.5
   * - pitch 75 um, latest pin taken anew
     - 8 and 4 delay cells
     - 379.0 to 426.9
     - 741.0
   * - pitch 75 um, latest pin chosen once
     - 8
     - 311.6 to 329.2
     - 631.0

Two more settings were tried and not kept. A limit of 75 um between the
tree's buffers (``-distance_between_buffers``) was not kept by the tree
builder (CTS-0945, cells up to 111 um apart). Aiming the tree at 60% of the
slew limit, not 70%, took the top's setup to -44.2 ps and its worst clock
pin only from 44.4 to 43.4 ps.

With the repeaters at 75 um the chains' worst input read 38.7 ps, but the
top's register tree kept branches near the limit in the corridors north of
the cores and in the channel between ``u_core2`` and ``u_core3``: 45.5 ps at
``clkbuf_leaf_79_clk/A`` in the build at the 10 ps hold margin (44.4 ps
with 5 ps, 45.7 ps with 7.5 ps), whose BUFx8 drives four leaf buffers 20 to
35 um away, 44.9 ps at ``clkbuf_9_9_0_clk/A`` 85 um down the channel and
44.3 ps at ``clkbuf_3_0_0_clk/A`` 72 um from its driver. A trial of the slew
stage that also read the clock tree's pins, against the clock limit less
5%, and gave each such net the next larger buffer of the tree at its head
(five nets) was not kept: the rerouted branches read worse, 46.3 ps at
``clkbuf_9_9_0_clk/A`` and 46.2 ps at ``clkbuf_3_0_0_clk/A``, since their
wire and not their driver sets the slew. A trial that gave the tree builder
clock wires 1.4 times the resistance and capacitance of M6 built the same
tree and ended with the same figures, so the tree builder takes its wire
values from elsewhere.

ECO margins
-----------

R26 found the flow's timer up to 9.4 ps optimistic in setup and 9.9 ps in
hold on the top's port paths at SS. From the same filled layout of the
first build, three hold margins at SS (four threads from ``15_eco``):

.. list-table::
   :header-rows: 1

   * - hold margin at SS
     - setup SS
     - hold SS
   * - 5 ps
     - +15.7
     - +5.6
   * - 7.5 ps
     - +11.9
     - +6.1
   * - 10 ps (eight threads, the build)
     - +8.0
     - +9.3

The port paths trade one for the other, so the top's rounds aim at 7.5 ps
of hold at SS and 4 ps at FF; the core's at 7 ps at both, which its last
build met without change (hold +17.4 ps at SS and +8.7 ps at FF before the
rounds).

Not kept: via pads on the memories
----------------------------------

Sign-off's drc at the top flags M4.W.3 on the pads of the core's M4-M5 vias
onto the memories' M4 supply bars, which the deck sees without the bars.
The bars are 96 nm tall, and so are the pads. A pad legal on its own takes a
width from M4's width table, 120 nm. On the core's routed layout of the
first build, 30,651 such pads (216 x 120 nm, centred on each via over a
memory) were added as supply wires and the core's drc alone was started
(``--only drc``, four jobs). It was stopped unfinished after about an hour,
because its markers could not be compared within the session: its first
window held 819 markers (V2.M3.AUX.2, V5.M6.AUX.2, M4.S.5 and others) and
no earlier window report of the core without pads was kept. The pads are
not in the flow, and the ``tool:`` row stays.
