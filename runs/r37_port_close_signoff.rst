R37: sign-off of the RTL that closes the ports on presetn
========================================================

A clean clone of commit ``f0ef117`` built both levels to GDS with an empty
``build/`` in 18 minutes. The clone then moved to commit ``ecc97e0``, which
adds the bench's run ``reset_ports``, the 6-cycle reset minimum in the
bench and documents, and nothing that the layout reads, and ``make
signoff`` found every stage up to date and ran the sign-off command on both
levels side by side. The own checks were stopped after two minutes, since
R38 followed at once. The final DEFs are R30's core (``830d24af...``) and
R36's top (``088f4b40...``).

The core
--------

::

    SIGNOFF PASS rme_core: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: bench_sample_rate_pct=97 bench_dropped_samples=1
      bench_cycles=1.8224e+05 synth_cells=52117 ... setup_slack_ns=0.001623
      hold_slack_ns=0.008638

Every figure equals R30's: the core's files are the same, and the bench's
new run list changes no figure that the core records.

The top
-------

::

    FAIL  slack        34 of 36 items passed
          fail hold/func/SS: -0.005664 ns (at least 0), load_valid to
          u_load_path.in_ready$_SDFF_PP0_/D; 1 of 16044 endpoints miss
          fail hold/shift/SS: -0.005664 ns ... 1 of 16052 endpoints miss
    ERROR power        error run: macro.report: there is no file
          build/signoff/rme_core/report.json
    ERROR ir           (the same)
    ERROR levels       (the same)
    OPEN  drc          fail rule/M4.W.3: 34266 ... [open: tool: ...]
    FAIL  record       fail measured: power_mw was not measured
          fail wire_length_um: 4.475e+05, recorded as 4.604e+05
    SIGNOFF FAIL rme_top (not signed off): 24 passed; failed: power, ir,
      slack, levels, record; open: drc

The hold miss is the window on ``load_valid`` to ``in_ready`` that R36's
timing already showed (``r33_top_port_close.rst``): setup +4.3 ps, hold
-5.7 ps at SS. Power, IR and levels read the core's report, and the top's
run reached them 44 minutes in, while the core's run, side by side, ended
after 58 minutes; R30 had met them in the other order. ``make signoff`` now
runs the core first. The wire length moved 2.8% with the new layout, more
than the record's 2%, so ``runs/signoff.csv`` was renewed from R37's files
by the command's power, routing, placement and size checks with
``--record``. The new run ``reset_ports`` and the others passed the bench,
gate-level and coverage checks, and the mutants caught 28 of 30 and 18 of
20 by the design's own bench alone (survivors 28, 90 and 95, as in R31;
10 and 31 set aside by the command's rule and redrawn). drc sampled 720 of
the die's 3,599 windows this time and found M4.W.3 alone on the memories'
supply bars, the ``tool:`` row.
