R4: sign-off timing groups on the routed core
=============================================

``signoff run signoff/rme_core.toml --only slack,electrical,clocks,sdc,constrained,exceptions``
on the R3 core. Setup passed at every corner and mode. What failed:

::

    fail slew/func/SS: 7984 pins over; worst u_load_writer.u_low_gate.u_icg/SE 0.3607 ns (at most 0.07)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_step_shift[0], pix_credit, scan_in[0]
    fail hold/shift/SS: -0.10047 ns (at least 0), scan_in[0] to ray_data_q[56]$_DFF_P_/SI

Diagnosis. All but a few hundred of the slew misses were on the ``scan_en``
tree (the SE pins of every scan flop and clock gate) and the buffers that
placement had put on it. The flow reads the functional SDC, which holds
``scan_en`` and ``test_mode`` at 0, so its limit repair never looked at those
nets; sign-off times them anyway. The shift-mode hold miss is the path from
``scan_in`` with a 0 ns minimum input delay to the first flop of a chain,
which the flow never timed because it only read the functional SDC.

Fix. Limit repair now runs with ``scan_en`` and ``test_mode`` released, a
buffer is added at every port that meets logic without one (157 in the core),
and a stage after the clock-tree repair reads the shift SDC and repairs hold
on the scan pins alone (``11_shift_hold``). After the fix the same groups
passed on the re-routed core (sign-off setup WNS +8.3 ps at SS, hold +12.0 ps
at FF, clock slew 27.8 ps at TT, skew 30.6 ps).
