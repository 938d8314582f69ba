R30: one make signoff from a clean checkout of the release
==========================================================

``make signoff`` in a fresh clone of commit ``c5fc452`` under the project's
folder, with an empty ``build/``: synthesis, both levels to GDS, the
sign-off command on both levels side by side (the core at four jobs, the top
at eight), then the own checks six sessions at a time, and then
``make views``. The clone sat beside the project, so the command compared
the lock (PASS at both levels). Release 1.0 is this commit; the commits
after it change the records, the documents and the pad study's scripts
only.

The flow
--------

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - router markers
     - clock pins over 45 ps (slew ECO survey)
   * - core
     - +9.0
     - +17.4
     - +8.7
     - 0
     - 0 before and after
   * - top
     - +12.6
     - +6.9
     - +7.7
     - 0
     - 2 before, 0 after

The core's final DEF has R28's checksum (``830d24afea567f88a63015b2e24433f1``).
The top's DEF after stage 17 has R28's checksum as well
(``fdc72a122d486003068e50e2c9f38e46``); its slew ECO gave
``clkbuf_11_2__f_clk`` a BUFx12f in place of a BUFx8, and its final DEF
(``876b02407e61befb3869a7a034002e9e``) is that of R29's clock ECO trial at no
margin. The placed cells are R28's (95,148 a core, 43,250 at the top), and
``flow/common/risks.tcl`` on this top reads R28's figures.

The core
--------

::

    PASS  lock, size, structure, design, equiv, crossings, placement, grid,
          lvs, parasitics, electrical, slack, corners, rtl, coverage, bench,
          exceptions, constrained, clocks, sdc, power, routing, macros, ir,
          gatesim, drc, mutants, goals, record
    figures: bench_sample_rate_pct=97 bench_dropped_samples=1
      bench_cycles=1.8224e+05 synth_cells=52117 die_area_um2=48382
      core_area_um2=47898 cell_area_um2=13175 wire_length_um=5.4716e+05
      power_mw=133.89 period_ns=0.7407 setup_slack_ns=0.001623
      hold_slack_ns=0.008638 timed_endpoints=59554 exceptions=6
      excepted_endpoints=8
    SIGNOFF PASS rme_core: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The run took 78 minutes. Setup is +1.6 ps at SS (``load_addr[3]``, the same
path and figure as R28), hold +17.8 ps at SS and +8.6 ps at FF. The static
drop is 0.50%. The deck found no marker beyond 48,582 in the rules that
stock blocks break too. Mutants: 28 of 30 and 18 of 20 caught. The workload
run's floor at the cycle model's rate less three points catches mutants 18
(92%) and 92 (94%); 5, 12, 102 and 105 survive (``tb/README.rst``).

The top
-------

::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          crossings, gatesim, placement, mutants, lvs, grid, power,
          parasitics, electrical, slack, corners, ir, constrained, clocks,
          exceptions, sdc, macros, routing, levels, goals, record
    OPEN  drc          3 of 4 items passed, 6304 s
          fail rule/M4.W.3: 34204 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: M4.W.3 ...]
    figures: bench_sample_rate_pct=97 bench_dropped_samples=1
      bench_cycles=1.8224e+05 synth_cells=19098 die_area_um2=3.5274e+05
      core_area_um2=3.5145e+05 cell_area_um2=6302.6 wire_length_um=4.604e+05
      power_mw=566.73 period_ns=0.7407 setup_slack_ns=0.005401
      hold_slack_ns=0.007508 timed_endpoints=32324 exceptions=16
      excepted_endpoints=1456 max_delays_ns=0.74
    SIGNOFF OPEN rme_top (not signed off): 29 passed; open: drc; not
      applicable: frozen, antenna, rebuilt, faults

The run took 160 minutes. Setup is +5.4 ps at SS (``load_data[90]`` to
``u_load_path.upper_half[26]``, R28's worst path, 2.2 ps better with the
stronger clock buffer), hold +14.3 ps at SS (``load_valid`` to
``u_load_path.in_ready``) and +7.5 ps at FF. The static drop from the bump
array is 1.53% on VDD and 1.19% on VSS. The command's own clock slew figure
is 32.4 ps, its skew 37.9 ps and its port skew 19.6 ps. drc keeps M4.W.3
alone (34,204 markers, as R28) on the memories inside the cores, the
``tool:`` row; R29's pad study gives the reason no pad is kept. Mutants: 26
of 30 and 17 of 20 caught; 9, 10, 26, 28, 90, 95 and 99 survive
(``tb/README.rst``), and 4 was proved equivalent. ``levels`` passes on the
core's SIGNOFF PASS, and ``record`` passes against R28's figures in
``runs/signoff.csv`` (setup 2.2 ps better, within 2% of the period), which
this run did not rewrite.

The own checks
--------------

All nine passed (``OWN CHECKS PASS``), six sessions at a time, in 57
minutes after the sign-off command; ``make views`` then wrote every hand-off
view of both levels (exit 0).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew
     - core 41.8 ps at SS, 35.0 at TT, 33.3 at FF; top 44.8 ps at SS
       (``clkbuf_9_9_0_clk/A``), 40.2 at TT, 38.7 at FF; both modes
   * - skew
     - core 36.6 ps at SS (limit 60); across the levels 103.5 ps at SS,
       68.1 ps at TT and 60.9 ps at FF over 62,261 registers (limit 120)
   * - SLVT share
     - core 13.0%, top 8.3% (limit 32%)
   * - clock trunk layers
     - both levels pass
   * - flat timing
     - every mode and corner passes: func SS +5.4 ps setup and +14.3 ps
       hold, func FF +7.5 ps hold, shift SS +8.4 ps hold, on the top's
       sign-off reference pins (R29)
   * - summed IR drop
     - VDD 0.417% + 1.529% = 1.947%, VSS 0.502% + 1.185% = 1.687% (limit
       2.5%)
   * - drc stand-in
     - all 34,204 M4.W.3 markers lie on M4 pins of memories inside the cores
   * - scan flush
     - the core's 4 chains and the top's 20 shift with no wrong bit
   * - four-state start
     - 33 control outputs, none unknown in 4,000 cycles after reset

``make signoff`` took 4 hours 5 minutes: 29 minutes of build, 160 of the
sign-off command, and 57 of the own checks, of which the scan flush
took 37 (most of it the Verilator build of the top's whole netlist).

A clean clone of commit ``f1b7cb9`` (this record's commit, with the same
design and flow) ran the CI script with an empty home folder afterwards:
2 passed, 0 failed, in 27 minutes; its flow rebuilt the top's final DEF
with R30's checksum.
