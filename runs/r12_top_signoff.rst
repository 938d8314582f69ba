R12: the top's first whole sign-off run
=======================================

``signoff run signoff/rme_top.toml -j 8 --record`` on the top of commit
``1eab8b4`` (the layout of R10 with the clock slew fixes), over the signed-off
core of R11. The run was stopped after 77 minutes, in its drc check: the deck
runs on a fifth of the die's 10 um windows, 720 of them, at about three a
minute on this machine, and every other check had reported. What it printed
(notes left out):

::

    PASS  lock, size, structure, equiv, design, rtl, bench, coverage, gatesim,
          crossings, placement, mutants, power, grid, parasitics, corners, macros
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 18 ports meet logic with no buffer or pad between: load_data[0], ...
    FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.21201 ns, presetn to u_reset_ctrl.u_presetn_clk.stage[0]$_DFF_P_/D
          fail hold/shift/TT: -0.14934 ns; fail hold/shift/FF: -0.13362 ns (the same path)
    FAIL  lvs          1 of 3 items passed
          fail gds/cells: 1 cells differ between the GDS and the database: rme_core is not drawn as in its library
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.9121 % (at most 1.7), 41.4 mV at u_core1 (443.034, 95.26)
          fail drop/VSS: 6.7084 % (at most 1.7), 47 mV at u_core3 (443.034, 286.05)
    (not reached: drc, routing, clocks, sdc, constrained, exceptions, levels, goals, record)

Every functional timing item passed at SS, TT and FF (setup and hold), as
did the crossings with the new reset synchronizer, gatesim with the
assertions that wait for the first reset, and power (the four cores at their
own run's 134.5 mW each). Diagnosis and fix of each miss:

- electrical: setup repair in the ECO rounds had taken the port buffers off
  18 ``load_data`` inputs. Each ECO round at the top now puts missing port
  buffers back (16 in the first round of the next build).
- slack, shift: the shift SDC timed ``presetn`` on pclk into clk registers
  (the first stage of its clk synchronizer and, through the test-mode
  bypass, ``cross_rst``), a tree some 400 ps later. The reset pins are now
  asynchronous in shift as in functional use: a bound of one shift period
  without clock latency and no hold check. The layout does not change.
- lvs: the top's stream read the kit's cells and then the core's GDS, which
  holds them again, so each shape of those cells was drawn twice, and a via
  that the top's DEF and the core's GDS both call ``VIA45_1_2_58_58`` (in
  two sizes) became the union of both. The top's DEF vias are renamed for
  the stream and the core's GDS is read last over the merge; all 273 of the
  core's cells then match it.
- ir: the analysis draws each core's current at the middle of its supply
  pins. The nearest M7 strap stood 3.6 um from the middle, and the 0.288 um
  M6 pins between them carried most of the drop (the segments next to the
  middle carried 5.7 mA each). A 3 um pair of M7 straps now meets every
  core's pins at its middle; with that and M8 straps at 9.6 um instead of
  19.2 um, the same analysis on a trial layout read 8.94 mV (1.28%) on VDD.
  The denser M8 cost routing (159 router markers, -0.2 ps), so only the M7
  pair was kept.
