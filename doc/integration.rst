Oroblanco-RME integration
=========================

``rme_top`` is an L-shaped hard block on ASAP7. It contains four hardened
``rme_core`` instances in a 2x2 cluster, the top's own logic in the
north-west and 55 SRAMs (52 inside the cores, 3 at the top). It is timed at
1.35 GHz at SS, 0.63 V, 100 C with the 15-year automotive grade. The pixels
leave through the notch at the north-east corner, where the display warp
engine sits. Below is what a chip needs to place the block, feed it and time
it. What the ports do is in the *Oroblanco-RME interface*, and why the block
is built this way is in the *Oroblanco-RME design plan*.

Outline
-------

All coordinates are in um from the block's lower left corner, as in its DEF
and LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bounding box
     - 584.01 x 603.99 (352,736 um\ :sup:`2`)
   * - notch
     - 233.604 x 211.41, cut from the north-east corner (x 350.406 to
       584.01, y 392.58 to 603.99)
   * - die area
     - 303,350 um\ :sup:`2`
   * - outline vertices
     - (0, 0), (0, 603.99), (350.406, 603.99), (350.406, 392.58),
       (584.01, 392.58), (584.01, 0)
   * - rows
     - kit site ``asap7sc7p5t``, 0.27 um rows, 0.54 um inside every edge of
       the outline

The macros stand as follows. Their positions matter to the chip because
the bump array below has a double column over the middle of each.

==============  ===================  ================  ===================  ======
instance        master               size              lower left           orient
==============  ===================  ================  ===================  ======
``u_core0``     ``rme_core``         269.46 x 179.55   (27.072, 6.48)       N
``u_core1``     ``rme_core``         269.46 x 179.55   (308.304, 6.48)      N
``u_core2``     ``rme_core``         269.46 x 179.55   (27.072, 197.91)     N
``u_core3``     ``rme_core``         269.46 x 179.55   (308.304, 197.91)    N
ray queue       ``fakeram_256x128``  16.72 x 84        (40.0, 448.743)      N
reorder bank 0  ``fakeram_256x64``   16.72 x 42        (315.146, 407.607)   FN
reorder bank 1  ``fakeram_256x64``   16.72 x 42        (315.146, 450.663)   FN
==============  ===================  ================  ===================  ======

The cluster ends at y = 377.46, 15 um below the notch.

Pins
----

Every signal pin lies on the die edge with its shape inside the outline,
except the pixel pins, which end 72 nm short of the notch's edges (see
Routing layers). Spans are pin centres along the edge.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 22 16

   * - edge
     - ports
     - layer
     - span
     - pin shape
   * - west (x = 0)
     - ``ray_valid``, ``ray_ready``, ``ray_data[127:0]``
     - M4
     - y 489.267 to 523.251
     - 0.084 x 0.024
   * - west (x = 0)
     - ``load_data[127:0]``, with ``load_valid`` at y 449.763 and
       ``load_ready`` at y 450.147
     - M4
     - y 448.755 to 462.387
     - 0.084 x 0.024 (valid and ready 0.4 x 0.024)
   * - west (x = 0)
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - M4
     - y 257.523 to 367.443
     - 0.084 x 0.024
   * - west (x = 0)
     - ``clk``
     - M6
     - y 192.000
     - 0.07 x 0.032
   * - north (y = 603.99)
     - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``), ``pclk``, ``presetn``
     - M3 and M5
     - x 20.016 to 330.384
     - M3 0.018 x 0.037, M5 0.024 x 0.084
   * - notch, vertical edge (x = 350.406)
     - ``pix_ready``, ``pix_valid``, ``pix_data[63:33]``, in that order
       going north
     - M4
     - y 396.627 to 408.915, 0.384 pitch
     - 0.4 x 0.024
   * - notch, horizontal edge (y = 392.58)
     - ``pix_data[32:0]``, bit 32 at the west end
     - M5
     - x 354.432 to 366.720, 0.384 pitch
     - 0.024 x 0.4

The north pins in use sit between x = 231.3 (``presetn``) and x = 243.6, with
``pclk`` at x = 237.78 on M3 and the constant ``pready`` at x = 289.68. The
inputs that the block never reads (``paddr[1:0]`` and ``pwdata[31:13]``,
since registers are word aligned and none is wider than 13 bits) are placed
at the two ends of the span. The exact position of every pin is in the
block's LEF.

Clocks
------

Every port except the APB group, ``pclk`` and ``presetn`` is sampled or
launched on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - clock
     - ``func``
     - ``shift``
     - the block expects
   * - ``clk``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - the chip's core clock, brought to the M6 pin from the west
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - the APB clock in normal use, and the tester's clock in shift

Both clocks carry 25 ps of setup and 10 ps of hold uncertainty in every
mode. The block's clock trees start at the pins, and the cores' trunk is
built from the ``clk`` pin inside the block, so the chip only delivers each
clock to its pin. Every crossing between the two domains is synchronized
inside the block and bounded to 740 ps without clock latency, so the chip
needs no phase relation between ``clk`` and ``pclk`` in ``func``. Both
clocks must run while either reset is asserted. Outside the resets either
clock may stop low: the engine keeps rendering with ``pclk`` stopped between
APB accesses, and APB accesses complete with ``clk`` stopped, which is
allowed only while the engine is paused and idle. Status reads then return
the last copy, and the crossings resume once both clocks run.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized in three stages into both domains, and a reset may start in
any cycle. The table sums up the *Oroblanco-RME interface* (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - reset
     - asserted alone
     - minimum length
   * - ``rst_n``
     - Clears the core domain (ray queue, dispatch, reorder buffer, all
       four cores with every ray in flight, the load index and the
       counters). Rays and pixels in flight are lost and the APB registers
       keep their values. When it ends, the configuration is sent again and
       ``ray_ready`` and ``load_ready`` stay low until all four cores are
       out of reset and configured. During it, and until the resent
       configuration has been acknowledged, an APB access to any register
       but ``ID`` completes with ``pslverr`` = 1 and has no effect.
     - 6 ``pclk`` cycles (60 ns), both clocks running
   * - ``presetn``
     - Returns the APB registers and the core domain's copy of them to
       their reset values and clears both ends of every crossing, so
       dispatch pauses and ``ray_ready`` and ``load_ready`` are low until
       the default configuration has arrived. Rays already in the cores
       finish and their pixels leave. An access up to 4 ``pclk`` cycles
       after the pin rises completes with ``pslverr`` = 1.
     - 6 ``pclk`` cycles (60 ns), both clocks running

In ``func`` each reset pin is bounded to 740 ps from the pin into its
synchronizers, without clock latency and with no hold check. In ``shift``,
test mode bypasses the synchronizers and both pins are timed on ``clk``
with the shift budget.

Port budgets
------------

The budgets are the SDC's input and output delays. Each counts from the
mean clock arrival at the block's registers, not from the clock pin, and
the ready output of an interface carries the budget of its inputs. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` (pin ``Y``) and every output
drives 10 fF, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 15 15

   * - interface
     - ports
     - clock
     - input delay max / min (ps)
     - output delay max / min (ps)
   * - ray
     - ``ray_valid``, ``ray_data`` in, ``ray_ready`` out
     - ``clk``
     - 330 / 0
     - 330 / 0
   * - model load
     - ``load_valid``, ``load_data`` in, ``load_ready`` out
     - ``clk``
     - 370 / 0
     - 370 / 0
   * - pixels
     - ``pix_ready`` in, ``pix_valid``, ``pix_data`` out
     - ``clk``
     - 300 / 0
     - 300 / 0
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` in,
       ``prdata``, ``pready``, ``pslverr`` out
     - ``pclk``
     - 4000 / 0
     - 4000 / 0
   * - scan, ``func``
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out, with
       ``scan_in`` and ``scan_out`` as false paths, since they are held at
       0 and ignored
     - ``clk`` (chain 19 on ``pclk``)
     - 300 / 0
     - 300 / 0
   * - every port, ``shift``
     - APB, ``scan_in[19]`` and ``scan_out[19]`` on ``pclk``, the rest
       (both resets too) on ``clk``
     - both
     - 3000 / 0
     - 3000 / 0

A min delay of 0 means that an input may change from the mean arrival on,
and that the receiver of an output is taken to need no hold time after it.

Supply
------

The block has one supply pair, VDD and VSS. Its supply pins are its M9
straps, which the bumps contact.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - level
     - layer
     - straps
   * - top
     - M9, vertical
     - 1.6 um VSS and VDD pairs every 9.6 um. Over the middle of each macro
       column a spine of 2.0 um straps at 3.0 um pitch, VDD west and VSS
       east of the middle, the innermost 3.0 um from it, five a rail over a
       core and two over an SRAM.
   * - top
     - M8, horizontal
     - 1.6 um pairs every 9.6 um over the top's logic and SRAMs. Over each
       core 2.0 um straps at the 6.4 um period of the core's supply pins,
       each just beside its pin.
   * - top
     - M7, over the cores only
     - 0.544 um pairs every 12.8 um and a band of five pairs at each core's
       middle, carrying the stacks down to the cores' M6 pins
   * - top
     - M5, M1 and M2
     - 0.12 um straps every 6.48 um and the rails of the top's own cells.
       The stacks from M5 to M8 keep to seven cuts a layer.
   * - core
     - M6, horizontal
     - the core's supply pins, 0.288 um wide every 6.4 um, 28 a rail
   * - core
     - M5, M1 and M2
     - 0.216 um straps every 4.32 um and the cells' rails

The static IR analysis assumes the bump array below, and its figures hold
for that array alone. A package with another bump map must be analysed
again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - bump
     - 16 x 16 um, contacting every M9 strap of its rail that runs under its
       whole width
   * - regular VDD array
     - centres at x = 25 + 50i, y = 25 + 50j
   * - regular VSS array
     - centres at x = 25 + 50i, y = 50 + 50j (the VDD columns, 25 um
       higher)
   * - regular bumps left out
     - those not wholly inside the outline, those over no M9 strap of their
       rail and those closer than 4 um, edge to edge, to a column bump
   * - double columns
     - over the middle of each macro column, VDD bumps 10 um west and VSS
       bumps 10 um east of it (4 um apart), a row every 25 um
   * - count on the layout of R24
     - 98 regular and 36 column bumps on VDD (2,566 contacts), 93 regular
       and 36 column bumps on VSS (2,742 contacts)

========================  ========  =======  =======  ===================================
column over               middle x  VDD x    VSS x    row centres y
========================  ========  =======  =======  ===================================
``u_core0``, ``u_core2``  161.802   151.802  171.802  16.97 to 366.97, every 25 (15 rows)
``u_core1``, ``u_core3``  443.034   433.034  453.034  16.97 to 366.97, every 25 (15 rows)
ray queue                 48.36     38.36    58.36    465.743, 490.743, 515.743
reorder banks             323.506   313.506  333.506  425.135, 450.135, 475.135
========================  ========  =======  =======  ===================================

The static drop of 2.5% a rail is split between the levels, because the two
drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - share
     - budget
     - the analysis assumes
   * - inside a core, pins to cells
     - 0.8%
     - SRAM power of 3.0 mW for each 256x128 and 64x256 and 1.2 mW for each
       64x64
   * - top, bumps to the core pins
     - 1.7%
     - each core's current drawn at the middle of each of its M6 supply
       pins on one vertical line over the core's middle (6.9 mA a pin),
       each SRAM's at the middle of its M4 bars, 3.0 mW for the 256x128
       and 1.8 mW for each 256x64, and 0.4 ohm a square on M7 to M9

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - top
     - core
   * - M1
     - cell pins and the router's access to them
     - cell pins and the router's access to them
   * - M2 to M6
     - signals, and the clock trunk on M6
     - signals and the clock trunk (M5 and M6), with the supply pins and
       ``clk`` on M6
   * - M7
     - signals and the clock trunk, but over the cores supply straps only
     - not used
   * - M8, M9
     - supply only, over the whole die
     - not used

The block uses every layer from M1 to M9 over its outline, so chip
wires must go round it, and its pins are reached from outside the outline
on their own layers. Nothing of the block is drawn in the notch. The router
treats the notch as an obstruction that counts as wide metal, so the pixel
pins end the wide spacing of 72 nm short of the notch's edges, and a wire
that reaches one of them from the notch enters the outline by that much on
the pin's layer.

The grade
---------

The block's timing was closed under the grade's derates and limits.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - late derate, SS
     - 1.05 x 1.07 = 1.1235 on cell and wire delays, with aging
   * - early derate, SS
     - 0.95
   * - derates, TT and FF
     - 1.05 late and 0.95 early, without aging
   * - SRAM cells
     - 10% more on both sides (late 1.2359 at SS and 1.155 at TT and FF,
       early 0.855)
   * - checks
     - setup at SS with aging, hold at SS with aging and at FF without
   * - maximum transition
     - 70 ps on data nets, 45 ps on clock nets
   * - clock trunk layers
     - M6 and M7 at the top, M5 and M6 in a core

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - mode
     - ``scan_en``, ``test_mode``
     - ``scan_in``
     - clocks
   * - ``func``
     - 0, 0
     - 0 (``scan_out`` is ignored)
     - ``clk`` 740.7 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1, 1
     - chain inputs
     - both 10 ns in phase from the tester

The block has 20 chains, each within one clock.

========  ====================================================  ========
chains    through                                               clock
========  ====================================================  ========
0 to 15   the cores (chain 4c+k is chain k of ``u_core<c>``)    ``clk``
16 to 18  the top's own registers                               ``clk``
19        the top's own registers                               ``pclk``
========  ====================================================  ========

The kit's scan flop has only an inverted output, so the chains invert, and
test patterns must allow for it. In test mode the reset synchronizers are
bypassed, so that scan controls the reset.

Estimates
---------

The kit's SRAM views are typical only, so every figure that rests on them
is an estimate. This covers the timing of every path through an SRAM at
every corner (hence the 10% SRAM derate of the grade), and the SRAM power
figures that the IR analysis assumes (see Supply), with the IR figures that
follow from them. The kit's SRAMs also have no layout, so their cells in the
block's GDS are empty. For simulation of the netlist the project's own
SRAM models (``rtl/models``) are needed, because the kit ships no usable
model of two of the four and its model of the other two ORs a write into
the old word.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from their final
databases into ``build/views/rme_top/`` and ``build/views/rme_core/``. The
core's abstract and timing models there are exactly those that the top was
built and timed on. The table names the top's files; the core's follow the
same pattern.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - file
   * - layout, with the cores as drawn in their own GDS
     - ``build/views/rme_top/rme_top.gds``
   * - abstract
     - ``build/views/rme_top/rme_top.lef``
   * - netlist
     - ``build/views/rme_top/rme_top.v``
   * - timing models, SS, TT and FF
     - ``build/views/rme_top/rme_top_ss.lib``, ``rme_top_tt.lib``,
       ``rme_top_ff.lib``
   * - parasitics, SS, TT and FF (the kit has one set of extraction
       rules, so the three files carry the same wires)
     - ``build/views/rme_top/rme_top_ss.spef``, ``rme_top_tt.spef``,
       ``rme_top_ff.spef``
   * - constraints, ``func`` and ``shift``
     - ``build/views/rme_top/rme_top.func.sdc``, ``rme_top.shift.sdc``

The timing models are written with the port drivers left out, because a
driver on the clock port would be counted into every arc, so the chip's own
drivers count once. They also leave out path exceptions with ``-through`` or
``-to``, so they may be a little tighter than the block.

Open sign-off items
-------------------

The status paragraph and the Targets table of the project's README name
each open item with its current figure and run, and ``signoff/pending``
lists them. One of them concerns an integrator: the deck's rule M4.W.3 is
open at the top on the via pads onto the memories inside the cores, which
the deck sees without the memories' pins, so a chip-level run of the same
deck will show them too, unless it draws the memories' LEF pins inside the
cores. The top's clock tree keeps every pin at or under 45 ps at SS; the
worst is 0.2 ps under the limit, in the corridor north of the cores, so a
chip-level wire over that corridor on M6 or M7 can take it over.
