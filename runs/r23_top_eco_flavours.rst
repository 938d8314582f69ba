R23: the top's ECO rounds on the new grid, and a trial of wide clock trunks
==========================================================================

Trial runs of the top's flow from its filled layout (``14_fill``) or from
its clock tree (``9_cts``), each in a build folder of its own at eight
threads, and the build of this commit. Figures are the flow's timer at SS
with the grade's derates after the last stage (``final_ss.txt``), the FF
hold (``final_ff.txt``) and the router's marker count (``final_drc.rpt``).

Hold that the hold repair could not buffer
------------------------------------------

The first build on the new grid (commit ``d00d913``, top synthesized
around a black box, see below) ended with hold at SS -0.4 ps on
``ray_valid`` to ``u_ray_queue.stored[3]``: its last ECO round printed
RSZ-0064 and inserted nothing, since the path's setup slack (18.4 ps) was
smaller than a hold buffer's delay. The ECO rounds now give one cell of such
a path the next slower threshold flavour, with the same footprint and pins,
so no wire changes (``hold_vt_swap`` in ``flow/common/route_setup.tcl``).
From that build's filled layout: OR2x2 SLVT to LVT, hold +5.5 ps, setup
+15.4 ps, 132 router markers.

The top's synthesis
-------------------

The Makefile read the core's slow view into the top's synthesis only where
it already existed, so a clean build synthesized the top around a black
box and the next build synthesized it again on the view. The top's netlist
now waits for the routed core's view. On the view's netlist the flow ended
at setup +2.3 ps (``load_valid`` to ``u_load_path.in_ready``, a BUFx2 RVT
at the register, 44.5 ps) after the third round, whose own setup repair,
made on estimated wires, took 14.4 ps to 2.2 ps once routed. A fourth round
(trial) left 2.2 ps: the repair saw nothing to mend on its estimates.

Setup on the routed wires
-------------------------

Each ECO round of the top now ends, on the extracted wires, with faster
flavours on the paths below the setup margin (``setup_vt_swap``), one cell
a path at a time, each keeping at least the hold margin (5 ps) at its
output. The first round changed 237 cells (RVT to LVT, and LVT to SLVT where
LVT was not enough), mostly the pixel reorder buffer's OA332 gates and the
load path's port buffers; the later rounds needed none.

.. list-table::
   :header-rows: 1

   * - build
     - setup SS
     - hold SS
     - hold FF
     - router markers
   * - black-box netlist, before the hold flavours
     - +15.1
     - -0.4
     - +9.0
     - 132
   * - black-box netlist, hold flavours (trial from ``14_fill``)
     - +15.4
     - +5.5
     - +9.0
     - 132
   * - netlist on the core's view, hold flavours
     - +2.3
     - +10.1
     - +5.9
     - 132
   * - the same, four rounds (trial)
     - +2.2
     - n/a
     - n/a
     - n/a
   * - the same, setup flavours at the end of each round (kept)
     - +15.0
     - +6.4
     - +6.1
     - 132

Wide clock trunks (not kept)
----------------------------

The own clock-slew check on the first build's routed top, on the flow's
extraction, found 8 pins over 45 ps at SS: 55.8 ps at
``clkbuf_leaf_150_clk/A`` (a tree net of 104 um on M7, 20.5 fF of wire,
driven by a BUFx16f), 52.3 ps at ``clkbuf_u_core2_3/A`` (100 um of the
cores' trunk, 15.1 fF) and 50.3 ps at ``clkbuf_9_6_0_clk/A`` (80 um from a
BUFx6f). M6 and M7 take only the widths of their width table, and the next
width after the minimum is 0.16 um, a fifth of the resistance. Two trials
from ``9_cts``:

- every trunk net of 40 um half-perimeter or more wide (68 nets): the first
  ECO round found 151 slew and load faults, the leaf buffers' inputs at up
  to 53 ps, since the wide wire's capacitance slowed drivers of many loads;
- only such nets of one or two loads wide (33 nets): setup +2.9 ps after
  the ECO rounds, with ``clkbuf_9_6_0_clk/A`` at 48.8 ps and
  ``clkbuf_u_core2_3/A`` at 47.8 ps in the flow's timer.

Neither is kept; the top's clock slew stays open in ``signoff/pending``.
