R11: the core signed off
========================

``signoff run signoff/rme_core.toml -j 8 --record`` on the core of commit
``cfd0283`` (signal wires on M2 to M6, all stages at 8 threads), after the
first attempt of this run was stopped: it had found the drc check passing
but failed it on the stale pending row for the old V0.M1.AUX.3 marker, and a
hardened block must say PASS for the top's ``levels`` check. Last line and
figures of the run, as the command printed them:

::

    SIGNOFF PASS rme_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_sample_rate_pct=97 bench_dropped_samples=1 bench_cycles=1.8224e+05 synth_cells=52269
      die_area_um2=48382 core_area_um2=47898 cell_area_um2=13344 wire_length_um=5.6699e+05
      power_mw=134.55 period_ns=0.7407 setup_slack_ns=0.00187 hold_slack_ns=0.012867
      timed_endpoints=59554 exceptions=6 excepted_endpoints=8

Excerpts from ``report.json``:

==========================  ==================================================================
item                        result
==========================  ==================================================================
setup/func/SS               +1.87 ps, ``load_data[25]`` to ``load_data_q[25]``
hold/func/FF                +12.9 ps, inside the encoder's port 0 (scan input)
hold/func/SS                +21.5 ps
clocks port_skew/func/SS    7.6 ps (at most 37.0 ps), 0 of 245 port registers over
clocks slew/func/TT         26.9 ps (at most 60 ps)
electrical slew/func/SS     0 pins over; worst 66.7 ps (at most 70 ps)
ir drop/VDD, drop/VSS       0.530%, 0.469% (at most 0.8%)
power                       134.5 mW on the workload at TT
drc                         deck of 258 rules on 98 of 486 windows: no marker in a rule that
                            stock blocks keep; 47,709 markers in 12 rules that they break too
lvs                         0 opens of 102,801 nets, 0 shorts, 0 of 258 ports unlabelled
coverage                    lines 99.8%, branches 99.4%
mutants                     90% killed, control mutants 85%
==========================  ==================================================================

Against R8 the drc check passes: with signal wires from M2 the router no
longer runs M1 across the cells' pins, which had broken V0.M1.AUX.3. Setup
at SS fell from +8.3 to +1.87 ps on a load input port path; the flow's own
timer read +5.0 ps for it.
