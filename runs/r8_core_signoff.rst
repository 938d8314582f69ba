R8: whole sign-off of the core on the final grid
================================================

``signoff run signoff/rme_core.toml -j 6 --record`` on the core as routed
after the grid change (commit ``764eec8`` onward: M5 straps 0.216 um at
4.32 um, and M5 straps every 1.44 um over each SRAM). The first whole run
(R6's core, old grid) had failed static IR drop:

::

    fail drop/VDD: 2.5421 % (at most 0.8), 17.8 mV at u_compositor.u_slots.u_macro (129.86, 164.919)

The register file is 8.36 um wide and met a single 0.12 um M5 strap, so its
1.2 mW came through one column of vias. With the denser grid:

=============  ==================  ==================
figure         R6 (first grid)     R8 (final grid)
=============  ==================  ==================
IR drop VDD    2.54%               0.42%
IR drop VSS    2.33%               0.48%
setup slack    +9.3 ps             +8.3 ps
hold slack     +9.8 ps             +10.0 ps
cell area      13,475 um2          13,590 um2
power          134.15 mW           134.14 mW
=============  ==================  ==================

Verdict: 26 checks passed (bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, size, goals, lock). The run failed only on two pending rows
that no longer had a miss under them (ir and record, now removed) and left
drc open on one marker:

::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
    perpendicular to the M1 length' at (66.42, 117.58) in rme_core; stock blocks have none
    note: the deck ran on 98 of the die's 486 windows; --seed draws others

The figures went into ``runs/signoff.csv``. The own checks were not run on
this layout; their figures in the README are from R3.
