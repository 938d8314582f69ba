R19: the top's first whole sign-off run to its end
==================================================

``signoff run signoff/rme_top.toml -j 8 --record`` on the top of commit
``6a9435d`` (slew ECO stage, reorder SRAMs 1.08 um apart) over the core of
R18, in 98 minutes. What the run printed (notes left out):

::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          gatesim, grid, mutants, placement, crossings, electrical (13 of 13),
          parasitics, slack, corners, power, macros, lvs, constrained, clocks,
          exceptions, sdc, routing (6 of 6), levels, goals
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 34631 of 'M4 vertical width may not be an even
               integer multiple of its minimum width' ... [open: tool: ...]
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.9243 % (at most 1.7), 13.5 mV at
               u_reorder.g_bank[1].u_sram.u_macro (323.506, 471.831)
          fail drop/VSS: 2.067 % (at most 1.7), 14.5 mV at the same SRAM
    figures: synth_cells=19174 power_mw=569.08 setup_slack_ns=0.010493
      hold_slack_ns=0.00466
    SIGNOFF FAIL rme_top (not signed off): 27 passed; failed: ir; open: drc

What changed against R13 and R17. Setup passes at +10.5 ps (pix_ready to the
reorder buffer, func SS) and hold at +4.7 ps (FF), in both modes. Every slew
is under 70 ps (worst pready, 65.0 ps at SS); the slew ECO stage found one
net over 66.5 ps and none after its buffer. Sign-off's router check finds
no marker: the M4 spacing at the reorder SRAMs is gone since the banks stand
apart. In the deck's 720 windows only M4.W.3 is left beyond a stock block's
rules, on the via pads onto the memories inside the cores, which is the
listed tool limitation; the grid's M6.W.2, V7.M7.EN.1 and M7.W.2 of R14
are gone. The levels check found the core's report (R18) passing.

The IR drop fails. The IR pending row had been taken off before the run,
on the strength of R16's diagnostic analysis (VDD 1.47%, VSS 1.27%), which
left out the top's own cells and read 0.45 to 0.8 points low; so the run
ends in FAIL, not OPEN. The run feeds each rail over the whole length of its
61 M9 straps, which stand in for the package. Its worst drop lies at the
upper reorder SRAM, not at a core. The same check with the bump array as
feed points is run R20.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (layout of d5ebf5e)
     - R19
   * - setup, worst mode and corner
     - -0.887 ps
     - +10.5 ps
   * - hold
     - pass
     - +4.7 ps
   * - slews over 70 ps
     - port buffers missing (R13), 2 slews (R17)
     - none
   * - router markers (sign-off)
     - 1
     - 0
   * - deck rules beyond stock
     - 4 (R14)
     - 1 (M4.W.3, tool)
   * - IR drop VDD, VSS (straps as feed)
     - 2.11%, 6.71%
     - 1.92%, 2.07%

Not run here: the own checks, which follow in ``make own-checks`` on this
run's files.
