Oroblanco-RME design plan
=========================

Oroblanco-RME renders neural-radiance-field images for an automotive
head-up display. The host sends ray descriptors, the top level queues them and
hands them to four identical ray cores, and each core marches its rays through
an occupancy grid, encodes every sample with a multi-resolution hash table,
evaluates a small INT8 MLP and composites the result front to back. Finished
pixels return to the top, are put back into input order and leave through the
notch in the die, where the display warp engine sits. The block is built on
ASAP7 at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, with the 15-year automotive
grade. What the ports and registers do is in the interface specification
(``interface.rst``); this page explains how the block is built and why.

Levels and clocks
-----------------

=============  ==============================================================
item           value
=============  ==============================================================
top level      ``rme_top``: queue, dispatch, reorder buffer, model-load path,
               APB registers, four core instances ``u_core0`` to ``u_core3``
partition      ``rme_core``: hardened once, placed four times, all in R0
``clk``        740.7 ps in ``func``, 10 ns in ``shift``
``pclk``       10 ns, asynchronous to ``clk``, top level only
resets         ``rst_n`` (core domain), ``presetn`` (APB domain)
modes          ``func``; ``shift`` with ``scan_en`` = ``test_mode`` = 1
=============  ==============================================================

Both resets are asynchronous at the pins and synchronized in three stages into
each domain. The kit's scan flop has no asynchronous reset, so every flop is
reset synchronously and the synchronizers simply sample the pin. In test mode
the synchronizers are bypassed so that scan controls the reset.

Data flow
---------

A ray enters on the west edge and is written into the ray queue, a 256-entry
FIFO in one 256x128 SRAM with a two-entry flop prefetch buffer on its read
side. Dispatch takes the next ray when a reorder slot is free, stamps it with
the next 9-bit reorder tag and the live model bit, and sends it round robin to
a core that holds two link credits. The core links are 64 bits wide, so a ray
crosses in two transfers. Pixels come back over the same kind of link, are
written into the reorder buffer at their tag, and the buffer is read in tag
order to the pixel port.

Inside a core, the stepper holds the state of 64 rays in one 64x256 SRAM. It
loads one ray into registers, steps it through empty voxels at one step a
cycle using a cached occupancy word, and emits a sample when the ray stands in
an occupied voxel. After each sample it moves to another ray, so a ray has
about one sample in flight and an early retirement wastes almost nothing.

The hash encoder turns each sample into 64 table reads (8 levels, 8 corners).
Four request ports, each serving two levels, reach eight table banks through a
four-by-eight crossbar. The returned entries are converted from FP16 to Q4.12,
weighted by their trilinear weights and summed, and the 16 INT8 features leave
in sample order.

The MLP evaluates 20 inputs, 32 hidden units and 4 outputs with INT8 weights
on 48 lanes, one sample every 16 cycles. The compositor applies front-to-back
alpha per ray and, when a ray's end marker arrives, sends its pixel to the top.

Throughput
~~~~~~~~~~

A sample needs 768 multiply-accumulates, so with L lanes a core takes one
sample every 768/L cycles; at L = 48 that is 16 cycles. In those 16 cycles
the encoder must complete 64 table reads, so its four ports must be busy 100%
of the time to keep up, and at least 90% to hold the target of 90% of the
sample rate. A port that serves its requests in order stalls whenever the bank
of its oldest request is taken, which the architecture's cycle model puts at
82% busy on random hashes. Each port therefore issues from a window of its
four oldest requests, which brings the model to 99%. The reference model
(``model/xbar_rate.py``) repeats this analysis; its figures are in
``model/README.rst``.

The stepper must not become the limit. With the scene of the sustained
workload most steps land in occupied voxels, so the stepper emits a sample
every few cycles, far faster than the one every 16 cycles that the MLP takes.

Ray slots and ordering
~~~~~~~~~~~~~~~~~~~~~~

The end marker is the only end of a ray's life in a core. The stepper sends it
once a slot: when the ray leaves the grid, when its step is zero, or when it
serves a stop request for a slot that has not sent one. The marker follows the
ray's last sample through every unit in order, and the compositor sends the
pixel and retires the slot only when the marker arrives. When transmittance
falls below 1/256 the compositor sets the slot's drop bit and raises a stop
request, which the stepper keeps in a 64-bit pending vector. Retiring a slot
clears its pending bit, so a stop request that arrives late can never end the
next ray in that slot.

Models
~~~~~~

Each ray carries the model bit that was live when it was dispatched, and the
MLP reads the weight rows of that model. A swap therefore affects only rays
dispatched after it. The top counts rays in flight per model, which gives the
``drained`` status bit, and holds weight writes to a model that rays still
use. The hash tables and the occupancy grid exist once, so loads to them wait
until dispatch is paused and every ray has returned.

Resets across the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration crosses from ``pclk`` to ``clk`` as a held bus qualified by a
synchronized toggle, and status returns the same way. Both ends of each
crossing are reset while either reset is asserted, so a reset of one domain
can never leave a toggle half-sent. When ``rst_n`` ends, the APB side sends
its whole configuration again, and the ready outputs stay low until the
configuration has arrived and every core reports that it is out of reset. The
top also stays in reset until it has seen all four cores enter reset, because
their reset arrives a few cycles after its own through the registered link.

Timing plan
-----------

Stage budget
~~~~~~~~~~~~

At SS the grade's late derate is 1.05 x 1.07 = 1.124 on cell and wire delays,
and the early derate is 0.95. A register-to-register stage of 740.7 ps loses
25 ps to setup uncertainty, about 155 ps to the scan flop once derated (106 ps
clock to output, 35 ps setup) and about 17 ps per 100 ps of unshared clock
latency. That leaves about 480 ps of logic and wire before derating with RVT
flops, or 515 ps with LVT flops. Every unit is pipelined for that:

* every SRAM input comes from a flop and every SRAM output is registered next
  to the macro before it fans out (an SRAM read takes about 270 ps at SS:
  218 ps x 1.10 for the typical-only view x 1.124);
* the crossbar return registers the selected 32-bit entry beside its bank
  before it travels across the core;
* the 512-bit weight word is registered at the lanes, and the MLP's products,
  adder trees and requantization are separate stages;
* every signal between the top and a core is registered on both sides of the
  core boundary, and the links to the south row of cores have one more stage
  at the top.

Because ready arrives two or more cycles late over a registered link, every
top-core link is credit based. Each receiver buffers eight transfers, which
covers the round trip of four register stages plus the added stage and its
credit return.

Crossings
~~~~~~~~~

Crossings between ``pclk`` and ``clk`` are bounded by ``set_max_delay`` of
0.74 ns without clock latency, with their hold checks removed, since a
synchronizer needs no hold relation to an asynchronous clock.

Port budgets
~~~~~~~~~~~~

The requirements give the external budgets (ray input 330 ps, model load
370 ps, pixels 300 ps, APB 4.0 ns each way). The ready output of each
interface carries the same budget as its inputs, because the sender samples
it in the same cycle. Every budget is measured from the mean clock arrival at
the registers.

Memories
--------

===================  ==================================  ==========  ===  =====
macro                use                                 per core    top  total
===================  ==================================  ==========  ===  =====
fakeram_256x128      occupancy, hash banks, ray queue    9           1    37
fakeram7_64x256      ray state, MLP weights              3           0    12
fakeregfile_64x64    transmittance and colour            1           0    4
fakeram_256x64       reorder buffer                      0           2    2
all                                                      13          3    55
===================  ==================================  ==========  ===  =====

Each macro sits behind a wrapper (``sram_256x128``, ``sram_64x256``,
``sram_256x64``, ``regfile_64x64``). The kit ships no usable simulation model
for ``fakeram7_64x256`` or ``fakeregfile_64x64``, and its model of the other
two ORs a write into the old word, so the project's own models are in
``rtl/models``. The kit's SRAM timing views are typical only, so every figure
that rests on them is an estimate.

Floorplan
---------

Core
~~~~

The core is a 3:2 rectangle, wider than tall. Its macros cover 9 x 16.72 x
84.0 + 3 x 33.25 x 46.8 + 8.36 x 28.0 = 17,543 um\ :sup:`2`. With 70,000
cells of about 0.15 um\ :sup:`2` (10,500 um\ :sup:`2`) and 62% utilization the
core needs about 45,200 um\ :sup:`2`, which at 3:2 is about 263 x 175 um. The
outline is fixed at RTL freeze from the synthesized cell count.

RTL freeze
^^^^^^^^^^

The RTL is frozen at the first full synthesis (run R1 in ``runs/``). The core
synthesized to 52,269 cells at L = 48, the largest lane count that the
requirements accept, so L stays 48; the MLP's weight-word layout is written
for it. After scan insertion, taps and placement repair the core's cells,
taps and macros cover 29,691 um\ :sup:`2`, and the 3:2 outline on whole
sites and rows that this fills to 62.0% is 269.46 x 179.55 um
(``die_area_um2`` 48,381). Later RTL changes need a reason from a report, a
review or a failing test. Those made since, each with its reason:

- each top link resets its stages from a register of its own (one register
  drove all four links, and that path missed setup by 57 ps at SS after
  global routing, run R10);
- the reset synchronizer's test-mode bypass is drawn as an inverter and an
  AO22 of the kit (written as a multiplexer, synthesis merged it into the
  next gate with a redundant term on the raw reset, and the sign-off
  crossing check found ``rst_n`` reaching registers past the synchronizer);
- the core's immediate assertions hold from the first reset on (the top's
  gate-level runs start from random state with the cores as RTL, and an
  assertion fired at time 0 in every run). This is simulation-only code; the
  core's netlist is unchanged byte for byte.
- a step under 128 units on every axis ends the ray after its first
  position, as a zero step did before (review case R2-1: a small negative
  direction shifts to -1 and marched up to 65,536 positions, holding its
  slot and the pixels behind it). This bounds every ray to 512 positions and
  adds a few gates at the stepper's prefetch register; the outline stays.
- the ray and load ports close as soon as the core domain sees ``presetn``
  fall, a cycle before the configuration copy is cleared (a report: after
  ``presetn`` alone the ports stayed open for two cycles with the cleared
  copy, so two load beats went to the hash table at the current index and
  rays were taken during the reset). This adds one gate at the top; the core
  is unchanged.
- a write of ``LOAD_ADDR``, or of ``LOAD_TARGET`` to occupancy, crosses to
  the core domain as a flag that the next configuration snapshot carries and
  clears (a report: two writes of ``LOAD_ADDR`` in back-to-back accesses went
  out in one snapshot, the parity toggle that marked them flipped twice, and
  the beats went to the old index). This changes a few flops at the top; the
  core is unchanged.

Size
^^^^

The mission's estimate of about 305,000 placed cells (70,000 a core, 25,000
at the top) counted the logic alone. On the routed layouts of runs R28 and
R30 (the same counts; R30's top differs by one stronger clock buffer) the
levels hold these standard cells, with taps and fill counted apart:

==================  ========  ========
cells               core      top
==================  ========  ========
logic               52,470    11,521
registers           13,787    7,538
clock gates         144       34
clock buffers       1,148     593
hold buffers        11,836    4,748
other buffers       15,763    18,816
all                 95,148    43,250
taps                6,294     17,918
==================  ========  ========

The block therefore places 4 x 95,148 + 43,250 = 423,842 standard cells,
against 227,566 from synthesis (52,117 a core, 19,098 at the top). The
growth is buffering: hold buffers at the SRAMs' inputs and on the port
paths, and repeaters on the long wires of the crossbar and of the top's
links, which alone hold 18,816 buffers at the top. L stays 48, the largest
lane count accepted, and nothing was added or cut to move the count.

The eight hash banks and the occupancy bank form a row along the south edge,
in facing pairs whose pins look into a shared channel that holds the crossbar
and the return registers. The stepper and its state SRAM sit at the west, the
MLP and its two weight SRAMs at the east, and the compositor with its
two-port SRAM between the MLP and the ports. All ports are on the north edge
within its western 70 um, so that the same pin cluster faces the top's logic
or the channel in every placement. The core routes on M1 to M6, its supply
straps top out on M6 (M5 vertical, M6 horizontal) and its clock trunk runs on
M5 and M6. M1 carries the cells' pins and the router's access to them, and
signal wires run on M2 to M6, as in the kit's stock flow: signal wires on M1
across cell pins broke V0.M1.AUX.3 in the core's GDS. The ``clk`` pin is on
M6.

Top
~~~

The top is a rectangle with its northeast corner notched by about 40% of the
width and 35% of the height. The four cores form a 2x2 cluster in the
southern 65% of the die, all in R0, with channels of at most 12 um:
``u_core0`` and ``u_core1`` in the south row (west, east) and ``u_core2`` and
``u_core3`` in the north row. A west margin of at least 25 um runs between the
die edge and the west cores. With the frozen cores of 269.46 x 179.55 um
the die's bounding box is 584.01 x 603.99 um and the notch 233.604 x
211.41 um (40% and 35%), which leaves a die area of 303,350 um\ :sup:`2`.
The cluster ends at 377.46 um, so a corridor of 15 um separates it from the
notch; with less, the top's pixel path and ``u_core3``'s pin cluster
crowded into a 7 um strip that overflowed at global route.

The top never routes signals or clocks over a core, because it cannot place
repeaters there and an unrepeated span of 175 um on M7 breaks the 70 ps slew
limit. It reaches ``u_core0`` down the west margin and ``u_core1`` down the
12 um channel between ``u_core2`` and ``u_core3``, with repeater rows in both.
A link is about 300 signals, 40% of the raw vertical tracks of the channel on
M3, M5 and M7 (about 770). Each link's pipeline registers sit in fences by
stage and direction: the near stage beside the top's logic, the far stage
beside the core's pins, with a lane left free for repeaters. Global
placement is kept out of the channel between ``u_core2`` and ``u_core3``, so
that its mouth stays free for the link to ``u_core1``.

The top's clock is balanced against the cores' registers, which sit about
350 ps (late, SS) behind each core's ``clk`` pin, so that all registers of
the chip share one window within the 120 ps skew across the hierarchy. The
cores' pins come off the net before the tree is built, and repeater chains
from the port reach them at 279 to 287 ps (late, SS), through the channel
between the rows for the south cores and up the west margin and along the
corridor north of the cluster for the north ones. The top's own tree is
built without them and balances the time behind its clock gates; delay
cells at its head then bring the top's mean register latency to the cores'
mean less 20 ps (``flow/top/core_clock.tcl``). Built by the tool against the
cores' latency, the top's registers spread from 283 to 644 ps; built without
it, the cores' registers ran some 420 ps after the top's (run R10).

The cores' trunk repeaters stand 75 um apart. The slew at a repeater's
input grows with the square of the wire before it: at 100 um the
extracted chains read 30 to 49.5 ps at SS (run R24), the worst in the
crowded corridor north of the cores and up the west margin, and a fit of
those chains from a BUFx12f (about 2.8 x (0.00092 L^2 + 0.079 L + 0.8) ps
for L um) gives 33 ps at 75 um, 12 ps under the limit; the routed chains
then read at most 38.7 ps (run R27). The shorter pitch adds two repeaters
on the longest chain. The top's own register tree had one branch in the
same corridor that read 45.7 ps (run R28): a BUFx8 driving four large
leaf buffers up to 33 um away. The slew ECO stage now lists every clock
tree pin over 45 ps on OpenROAD's extraction, which reads the same slews as
the own check on sign-off's parasitics, and gives that net's driver one
size more; that BUFx8 became a BUFx12f, and no clock pin stays over the
limit (worst 44.8 ps, run R29). The ECO takes no margin below 45 ps: with
5%, stronger drivers high in the tree moved the port budgets' reference
register and cost 8 ps of setup (run R29). The tree builder's own estimate
reads the trunk layers as faster than they route, so at the top it takes
no span between tree buffers longer than the repeaters' 75 um: spans of 90
to 125 um read 48 to 59 ps once routed (run R33), and with the cap no clock
pin is over the limit after the slew ECO (worst 42.0 ps, run R38). The
delay cells that even out the four pins' arrival are measured against one latest pin chosen once, since a
latest pin taken anew each round let two pins a cell apart take cells in
turn (run R27).

Every trunk net is kept on the trunk layers in each routing stage, but for
its way into a pin (the router's per-net layer range, ``tools/``). Without
it the detailed router took short detours on M3 and M4 at the core's north
edge and on M4 and M5 north of the top's cores, where the trunk layers were
crowded: 10 and 104 segments on the layouts of R22 and R24. A last routing
stage reroutes any trunk net that the ECO rounds left below its layers,
and any net at a router marker (run R27), and the window round after it
ends with the same repair. A wire below the trunk layers is pin access only
where it lies within 1 um of a cell or pin on its net along its whole
length, as the own check counts it. The nets into the cores' ``clk`` pins
count as trunk there, and one that dips is kept on the trunk layers for its
new route: ``clknet_u_core1_9`` took a 1.9 um detour on M4 in run R41.

A port's budget counts from the mean register arrival, so each port path
bears the gap between late and early derates over the whole latency, about
105 ps at SS, on its setup and its hold side. Port paths are therefore kept
short: the load path's handshake registers are fenced beside ``load_valid``
and ``load_ready`` with the gates between them and the pin, and the last ECO
round at FF aims at only 4 ps of hold, since 5 ps took the ray inputs past
their setup budget. At FF that round takes a slower flavour before it adds
a hold buffer, because one BUFx2 on ``load_valid`` to ``in_ready`` cost
28.7 ps of setup at SS for 1.3 ps of hold (run R35). What remains of the
window on such a path is a few ps, which cell changes cannot widen by
much: a last round (``20_eco_window``) tries the sizes and flavours of each
cell on the worst hold path, register included, and keeps what raises the
lesser of the two margins, setup against 4 ps and hold against 7.5 ps at the
top. It works on that endpoint until no change raises it, and a cell on a
port net takes only plain buffers. Sign-off read the handshake path 3.9 ps
below the flow in setup and 5.4 ps in hold (run R40), so the round's setup
margin is no longer the flow's zero, which had left -0.7 ps at sign-off.

The ECO rounds judge a layout on the router's own extraction, which has no
coupling capacitance and reads the top's clock latency 13 to 16 ps short.
Compared with the sign-off command on the worst endpoints (run R26), the
flow read the top's port paths 5.3 to 9.4 ps optimistic in setup and up to
9.9 ps in hold at SS, and the core's within 3.5 ps. A port path bears
the shift of the reference register as well: on the core's input
``load_addr[3]`` in run R28 sign-off read +1.6 ps where the flow read
+10.4 ps, because the reference register (behind a clock gate) arrived
11.5 ps later in sign-off and the capturing register only 3.8 ps later;
the data path and setup time add 0.9 ps. The rounds' margins
follow: setup 15 ps at the top and 5 ps in the core, hold 7 ps in the core
at SS and FF, and at the top 7.5 ps at SS and 4 ps at FF. The top's port
paths cannot hold the worst spreads of setup and hold at once: hold
margins of 5, 7.5 and 10 ps ended at setup +15.7, +11.9 and +8.0 ps
(run R27). At 7.5 ps, 2.5 ps of setup stay at the largest setup spread,
and the hold spread of R24's worst endpoint (3.5 ps) is covered, but not
the largest (9.9 ps).
Timing the rounds on OpenROAD's extraction, which equals sign-off's, would
take the spread away; it costs about four minutes a round at the top and
is not done yet.

The router's own timer reads far lower slews than OpenROAD's on nets with a
long branch (14.1 ps against 70.66 ps at one clock gate's scan enable, run
R15), so its repairs miss them. At both levels a last stage therefore reads
the data-net slews with OpenROAD's extraction and timer, as the sign-off
command does, and gives every net with a pin within 5% of the 70 ps limit a
buffer halfway to its far loads (run R18).

The repairs inside each ECO round work on estimated wires for the nets they
change. Where a hold buffer cannot fit beside a path's setup slack, or where
the routed wires leave a path short of the setup margin, a cell on the path
changes threshold flavour instead (RVT, LVT and SLVT cells share their
footprint and pins, so no wire moves): slower for hold while the level's
floor of setup stays at its output (10 ps at the top), faster for setup
while the hold margin stays. At the
top this took the last path from +2.3 ps to +15.0 ps of flow setup at SS,
with 237 cells changed in the first round (run R23).

The top's logic and its three SRAMs occupy the northwest block above
``u_core2`` and the west part of ``u_core3``. The ray and model-load inputs
enter on the west edge beside the ray queue, APB enters on the north edge,
and the reorder buffer sits at the notch's inner corner with the pixel pins
on both notch edges beside it. The router counts the notch as an
obstruction, and as wide metal in the spacing table of M4 and M5, so a
pixel pin that ended on a notch edge left it a short and a spacing marker
that no wire could mend (132 markers on R24's layout). The pixel pins
therefore end 72 nm, the wide spacing, short of the notch's edges. The top routes on M1 to M7 (signal wires on
M2 to M7, as in the core) and its clock trunk runs on M6 and M7; its ``clk``
port is on M6 at the west edge.

Known risks
~~~~~~~~~~~

Three parts of the block run close to the grade's derate and slew limits
while the clock trunks take the upper layers: the crossbar return from the
hash banks spread along the core's south edge, the 512-bit weight read fanned
out to the MLP's lanes, and the top's links to the far cores around the
notch. The structures that serve them are the return register at each bank
pair, the weight word registered at the lanes, and the links' two pipeline
stages with their fences and repeater rows. ``flow/common/risks.tcl`` reads
each risk's paths on a routed level at SS with the grade: the worst setup
slack, the worst data slew on those paths, and the tracks left on the trunk
layers where they run. On the layouts of run R28, which R30 repeats with
the same figures:

==================  ====================================  ==========  ==========
risk                paths                                 setup (ps)  slew (ps)
==================  ====================================  ==========  ==========
crossbar return     bank SRAM to return register          +195.3      38.9
crossbar return     return register to lanes              +129.4      50.8
weight read         weight SRAM to lane registers         +339.3      17.9
core links          into and out of the four cores' link  +39.5       64.8
                    stages (worst: out of ``u_core0``'s)
==================  ====================================  ==========  ==========

====================================  =====  ===============  ===========
region                                layer  tracks (routed)  free, least
====================================  =====  ===============  ===========
core, channel of banks 4 and 5        M5     383              133
core, weight SRAMs to lanes           M6     832              387
top, channel ``u_core2``/``u_core3``  M7     184              89
top, west margin                      M7     423              312
top, corridor north of the cores      M6     237              40
====================================  =====  ===============  ===========

Setup is the flow's timer, which reads the top's port paths a few ps high
(run R26); these paths have far more margin than that. The tightest room is
on M6 in the corridor north of the cores, beside ``u_core3``'s pin cluster,
where two of the spots that the global router's report lists after repair
lay (one more lay in the west margin; detailed routing left no marker), and
on M5 in the crossbar channel between banks 4 and 5.

Power
~~~~~

Each core has M1 and M2 rails, M5 vertical and M6 horizontal straps and its
supply pins on M6. The top carries power on M8 and M9, joins the cores' M6
through via stacks over the cores, where M7 carries no signals, and is fed
from a bump array on M9. The static IR budget of 2.5% a rail is split into
0.8% inside a core and 1.7% from the bumps to the core pins, because the two
drops add. SRAM power for the analysis is 3.0 mW for each 256x128 and 64x256,
1.8 mW for each 256x64 and 1.2 mW for each 64x64.

The sign-off command's IR analysis of the top draws each core's current at
the middle of each of its M6 supply pins, on one vertical line over the
core's middle (28 pins a rail, 6.9 mA each), and each SRAM's current at the
middle of its M4 bars; M7 to M9 are 0.4 ohm a square in that analysis. The
first whole run read 5.9% on VDD and 6.7% on VSS (run R12); a band of M7
straps at each core's middle and denser M8 and M9 took the top to 1.92% and
2.07% (run R19), with each rail fed over the whole length of its M9 straps.
Fed from a bump array, as a package feeds it, that grid dropped 5.30% and
5.61% (run R20), so the grid was built anew for the bumps (run R21):

- Bumps of 16 um. A regular array of 50 um a rail covers the die; the VSS
  bumps stand in the VDD bumps' columns, 25 um lower, so that every column
  of the top's logic, the west margin's too, has both rails. Over the
  middle of each core and of each top-level SRAM stands a double column:
  VDD bumps west and VSS bumps east of the middle, 4 um apart, a row every
  25 um; regular bumps closer than 4 um to a column bump are left out.
  Each bump contacts the M9 straps of its rail that run under its whole
  width. ``flow/top/bump_sources.py`` writes the contacts from the routed
  DEF into the top's sign-off configuration (``make bump-sources``).
- M9: under each double column a spine, a band of 2 um VDD straps west of
  the middle and one of VSS straps east of it, 3 um apart, five a rail over
  a core and two over an SRAM; elsewhere 1.6 um VSS and VDD pairs every
  9.6 um.
- M8 over the cores at the period of the cores' supply pins (6.4 um), 2 um
  wide, each strap just beside its pin, so that every pin rises to M8
  where it lies; elsewhere 1.6 um pairs every 9.6 um, which also bring each
  SRAM bar's current up its thin M5 straps to M8 within 4.8 um.
- M7 over the cores: a band of five pairs at the middle, whose first VSS
  strap ends 64 nm west of the middle and first VDD strap starts 64 nm east
  of it (the M6 pins are 0.29 um wide: 1.3 ohm a um), and regular pairs
  every 12.8 um.

The top's stacks from M5 to M8 keep to seven cuts a layer, so that their M6
pads stay under M6's 640 nm limit. The figures of this grid are in the
README's table.

Scan and clock gating
---------------------

Every functional flop is a scan flop. A core has 4 chains; the top has 20,
of which 16 pass through the cores (chain ``4c+k`` is chain ``k`` of core
``c``) and 4 cover its own flops. The chains are stitched by location after a
first global placement. The kit's scan flop has only an inverted output, so
the chains invert, and the shift simulation allows for it. A reset
synchronizer's first stage never ends a chain.

The top times its paths into the cores' ``scan_in`` pins on the core's
timing views. Functional use leaves ``scan_in`` false, so the views are
written with the scan inputs timed, which gives them setup and hold arcs on
those pins; without them the top saw no path into the 16 chain heads, and
only flat timing found one short of hold (run R39). Scan-path hold is
repaired in shift before routing at SS and FF together, and after routing
by one ECO round at SS and one at FF. Each of these rounds lists the hold
and setup slack of every core scan input and stops if one has no timed path.

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with
``scan_en`` as the test enable. Every gate is held open while its domain's
reset is asserted, and the flops that drive gate enables are on ungated
clocks, so a synchronous reset reaches every flop.

The grade
---------

A script reads the installed kit at build time and writes the grade's
constraints and flow settings: the derates by corner, the 70 ps data and
45 ps clock transition limits, and the clock trunk layers (M5-M6 in a core,
M6-M7 at the top). It only tightens what the kit gives, so the kit's decks
still apply. Setup is checked at SS with the aging derate, hold at SS with it
and at FF without it.

Verification
------------

The reference model (``model/``) is written from the interface specification
and is bit-exact in its results; it is cycle-level where throughput is
decided (the crossbar with its issue window, the stepper and the MLP lanes).
It writes the test cases under ``tests/cases``. The self-checking top-level
testbench (``tb/``) is written from the specification against those cases.
Its runs are listed in ``tb/README.rst``; one of them is the sustained
workload, which prints ``FIGURE sample_rate_pct N`` for the worst core.
