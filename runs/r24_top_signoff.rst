R24: the top's whole sign-off run on the grid for the bump array
================================================================

``signoff run signoff/rme_top.toml -j 8 --record`` on the top of commit
``ddb326d`` (grid for the bump array, threshold-flavour ECO rounds, top
synthesized on the core's view) over the core of R22, started with the
``rme_top:ir`` pending row taken off. A clean clone of the same commit
rebuilt both levels' routed layouts byte for byte (same DEF checksums) in
its CI run. The own checks ran beside it on its files. What the run
printed (notes left out):

::

    PASS  lock, size, structure, design, rtl, equiv, coverage, bench,
          gatesim, mutants, placement, grid, lvs, crossings, power,
          electrical (13 of 13), parasitics, slack (36 of 36), corners,
          clocks, exceptions, constrained, sdc, ir, macros, routing,
          levels, goals
    OPEN  drc          3 of 4 items passed, 8399 s
          fail rule/M4.W.3: 34539 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: M4.W.3 ...]
    PASS  ir           2 of 2 items passed, 9648 s
    figures: synth_cells=19174 die_area_um2=3.5274e+05 cell_area_um2=6341.8
      wire_length_um=4.4911e+05 power_mw=569.17 setup_slack_ns=0.006849
      hold_slack_ns=0.002918 timed_endpoints=32324
    SIGNOFF OPEN rme_top (not signed off): 28 passed; open: drc; not
      applicable: frozen, antenna, rebuilt, faults, record

Sign-off figures, from the run's timing reports: setup +6.8 ps at func SS
(``ray_data[119]`` to ``u_ray_queue.skid_data[119]``), hold +2.9 ps at SS
(``load_valid`` to ``u_load_path.in_ready``) and +6.1 ps at FF, in both
modes; the worst data slew is 65.9 ps (``u_core0/test_mode``). The deck's
720 windows find M4.W.3 alone beyond a stock block's rules, 34,539
markers on the via pads onto the memories inside the cores, the listed
tool limitation (34,631 in R19). The IR drop, fed from the bump array (2,566 VDD and 2,742 VSS contacts),
reads 1.21% on VDD (8.48 mV) and 1.42% on VSS (9.96 mV) against 1.7%; on
R19's grid the same feed gave 5.30% and 5.61% (R20). The run took 183
minutes beside the CI run and the own checks (R19: 98 minutes alone); its
routing check re-checked two tiles in strips before passing.

Own checks on this run's files (``checks/checks.mk`` targets, run one by
one beside the run; check-ir-sum and check-drc-inner-memories after it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, top
     - fail: 49.5 ps at SS (``clkbuf_u_core2_3/A``, 4 pins over), 45.3 ps
       at TT (1), 44.0 ps at FF, both modes
   * - clock slew, core
     - pass: 42.1 ps at SS (``clkbuf_sram_12/A``)
   * - skew
     - pass: core 36.0 ps at SS; across the levels 60.7 ps (SS), 37.7 ps
       (TT), 38.8 ps (FF) over 62,261 registers
   * - flat timing
     - pass at every mode and corner: func SS setup +6.6 ps, hold +6.1
       ps; the worst hold +5.8 ps at FF (R19: -7.1 ps setup at func SS)
   * - SLVT share
     - pass: core 12.8%, top 8.8%
   * - trunk layers
     - fail: core 10 segments (as R18); top 104 segments on M4-M5 up to
       10.9 um north of the cores (R19: 14)
   * - IR drop summed
     - pass: VDD 0.522% + 1.211% = 1.733%, VSS 0.466% + 1.423% = 1.889%
       against 2.5%
   * - drc stand-in
     - pass: all 34,539 M4.W.3 markers on M4 pins of memories inside
       rme_core
   * - scan flush, four-state start
     - pass: all 20 chains of the top and 4 of the core shift; no control
       output unknown after reset
