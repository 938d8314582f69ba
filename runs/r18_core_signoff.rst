R18: the core signed off again after the slew ECO stage
=======================================================

``signoff run signoff/rme_core.toml -j 6 --record`` on the core of commit
``00fac80``, the first layout with the slew ECO stage (``18_eco_slew``).
The first attempt was stopped after its electrical check passed but failed
the stale pending row; the row was removed and the run started again. What
the second run printed (notes left out):

::

    PASS  lock, size, structure, design, crossings, placement, equiv, grid,
          bench, lvs, coverage, rtl, parasitics, electrical (13 of 13),
          slack (36 of 36), corners, exceptions, clocks, constrained, sdc,
          macros, routing, power, gatesim, ir, drc, mutants, goals
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rme_core: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

Cause and fix. R15 failed one pin, a clock gate's scan enable at 70.66 ps,
which the router's timer read as 14.1 ps. The pin's net (net1111) is driven
by a BUFx5 with eight loads beside it and the clock gate 54 um away; its
11.4 fF of wire put the driver's own output at 68.7 ps. The new stage runs
OpenROAD's extraction and timer on the hold round's DEF, as sign-off does,
and lists every data pin within 5% of the limit (66.5 ps). For each such
net the loads are ranked by distance from the driver and split at the
widest gap, and the far group moves behind a BUFx4 halfway between the
driver and the group's middle. Incremental global and detailed routing
follow. On this core the survey found the 10 pins of net1111, the clock gate
went behind ``slew_buffer_1`` at (84.1, 117.9), and the survey of the result
found none.

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - R18
   * - worst data slew at SS (sign-off)
     - 70.66 ps (fail)
     - 65.28 ps at hold80062/Y (pass), under the survey's 66.5 ps
   * - setup, sign-off
     - +5.2 ps
     - +5.2 ps
   * - hold, sign-off
     - +5.8 ps (FF)
     - +5.8 ps (FF)
   * - static IR drop
     - 0.53% VDD
     - 0.52%
   * - router markers, deck markers beyond stock
     - 0, 0
     - 0, 0
   * - verdict
     - FAIL (electrical)
     - PASS

The own clock-slew check on this layout gives 42.1 ps at SS at
``clkbuf_sram_12/A`` (R11's layout: 45.5 ps at the state SRAM's pin), so
that row is closed too. The own trunk-layer check still finds 10 segments
on 3 gated trees' root nets at the north edge (open).
