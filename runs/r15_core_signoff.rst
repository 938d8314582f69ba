R15: the core's whole sign-off run after the port-buffer change
===============================================================

``signoff run signoff/rme_core.toml -j 8 --record`` on the core of commit
``2031746`` (a buffer on every port whose net reaches logic, scan_en among
them; a second clock buffer beside the far SRAM). The flow's own timer read
setup +4.5 ps and hold +18.7 ps at SS, and hold +6.2 ps at FF. What the run
printed (notes left out):

::

    PASS  size, structure, design, crossings, equiv, placement, bench,
          coverage, grid, gatesim, power, ir, drc, mutants, constrained,
          clocks, sdc, routing, parasitics, slack (36 of 36), corners, rtl,
          lvs, macros, liberty, lock, goals
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst u_encoder.g_slot[2].u_slot_gate.u_icg/SE
               0.07066 ns (at most 0.07)
          fail slew/shift/SS: the same pin
    figures: synth_cells=52269 die_area_um2=48382 cell_area_um2=13326 power_mw=134.55
      period_ns=0.7407 setup_slack_ns=0.005171 hold_slack_ns=0.005813
    SIGNOFF FAIL rme_core (not signed off): 27 passed; failed: electrical

Diagnosis. The pin is the scan enable of a clock gate at (57, 119), on a
net whose other eight loads lie 50 um east, next to its buffer; the new
scan_en port buffer gave the tree another shape. With the run's own SPEF of
the net (11.4 fF, 1.7 kOhm), OpenROAD's timer gives 70.66 ps at the pin and
the router's timer, which the flow's repairs use, 14.1 ps, so no repair saw
it. Both timers read the same database and SPEF, outside the flow.

Not fixed in this pass: a repair on the flow's timer cannot see the pin.
A stage that reads the slews with OpenROAD's timer and buffers the far
loads is the next step. The core stays signed off by R11 on its earlier
layout; this layout is not, and the miss is listed in ``signoff/pending``.
