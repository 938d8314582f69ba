R9: both levels from a clean checkout
=====================================

``bash .ci/run`` in a fresh clone of commit ``c2ee8d1`` with an empty HOME,
as CI runs it (the flow at its default thread counts). The bench, coverage
and mutants passed at both levels. The core came out as in R7 (setup
+5.0 ps at SS, hold +9.5 ps at FF, no router violation). The top did not:

=======  ==================  ==================
figure   R7 (8 threads)      R9 (clean run)
=======  ==================  ==================
setup    +5.3 ps (SS)        -72.6 ps (SS)
hold     +14.2 ps (FF)       +9.8 ps (FF)
DRC      1,332               2,342
=======  ==================  ==================

::

    Startpoint: u_core3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_link[3].u_link.u_in.valid_stage[1]$_DFF_P_
                          435.0  435.0   clock network delay (propagated)
       1    4.7   26.7  556.1  991.1 v u_core3/stat_drop (rme_core)
                          346.8 1087.5   clock network delay (propagated)
                                 -72.6   slack (VIOLATED)

The core's output arc carries its own 350 ps of clock latency, and since
R7 the top's tree no longer balances against it, so an output of a core
launches late against the top's input stage. The placed top was at
+31.6 ps, and the miss appears at the clock tree. Balancing against the
cores (rB in R7) moved the miss to the top's port paths instead; the fix
still to try is to balance only the link input registers against the
cores' latency, or to move the link's first stage into the core boundary's
skew budget. The miss is listed in ``signoff/pending``. The first clean
run also found the pclk chain's scan input timed from clk in func, which
the early sign-off failed; the SDC was fixed before this run was repeated.
