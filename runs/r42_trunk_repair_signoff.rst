R42: the cores' clock nets in the route repair, and sign-off
============================================================

R41's top failed the own trunk-layer check on ``clknet_u_core1_9``, which
left its repeater on M4 and ran 1.9 um there and on M5 before it rose to the
trunk layers. The route repair (``19_route_repair``) now takes the nets into
the cores' ``clk`` pins as trunk nets, and it counts a wire below the trunk
layers as pin access only where it lies within 1 um of a cell or pin on its
net along its whole length, as the own check does. A core clock net that
dips is kept on the trunk layers for its new route. The window round ends
with the same repair (commit ``5dbc2a2``). On the trunk nets proper the
older, looser test also still counts, so that the core routes as before.

The layout
----------

Both levels ran again from the clock tree. The core's route repair took
the same two nets as before and its final DEF is unchanged
(``830d24af...``). At the top the repair found the one net::

    route repair 1: trunk nets below their layers: 1 (clknet_u_core1_9), nets at router markers: 0 ()
    route repair 1: clknet_u_core1_9 kept on M6-M7
    route repair 2: trunk nets below their layers: 0 (), nets at router markers: 0 ()

The window round then made R41's four changes, with the same slacks, and
the flow's timer reads what it read on R41: setup +5.0 ps and hold +10.9
ps at SS, hold +11.1 ps at FF (final DEF ``5018a582...``). The own
trunk-layer check passes at both levels on this DEF.

A clean clone of ``0e1f75f`` ran CI's script with an empty home folder:
``2 passed, 0 failed`` in 24 minutes, with the same final DEFs.

Sign-off
--------

The core's files did not change, so its R40 run stands (SIGNOFF PASS). The
top's run (8 jobs) took 98 minutes beside the own checks::

    PASS  crossings    6 of 6 items passed
          note: listed with a reason, and not verified: static/scan_in
    PASS  slack        36 of 36 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 34494 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN rme_top (not signed off): 29 passed; open: drc; not
      applicable: frozen, antenna, rebuilt, faults

Its timing equals R41's: setup +1.1 ps at SS (``load_valid`` to
``fire_q``), hold +5.3 ps at SS (``load_valid`` to ``in_ready``) and +11.1
ps at FF, and +13.8 ps in shift at FF from ``scan_in[8]`` into
``u_core2``'s scan input. Static IR drop at the top is 1.14% on
VDD and 1.13% on VSS. Mutants: 27 of 30 and 18 of 20, with the same
survivors as R39 (10, 11, 28, 90 and 95).

The own checks
--------------

Each ran on R42's files once the sign-off had written its inputs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - passes in every mode and corner: func SS setup +1.1 ps, hold +5.3
       ps; func TT hold +14.0 ps; func FF hold +8.6 ps; shift SS hold
       +23.4 ps; shift TT hold +14.0 ps; shift FF hold +7.6 ps
   * - clock slew
     - core 41.8 ps at SS, 35.0 at TT, 33.3 at FF; top 42.5 ps at SS
       (``clkbuf_leaf_90_clk/A``), 35.8 at TT, 34.4 at FF; both modes
   * - skew
     - core 36.6 ps at SS; across the levels 87.5 ps at SS, 61.1 at TT,
       57.8 at FF over 62,259 registers (limit 120)
   * - SLVT share
     - core 13.0%, top 10.6% (4,568 of 43,130 cells)
   * - clock trunk layers
     - both levels pass; the longest pin access wire at the top is 1.24
       um (``clknet_u_core2_9`` on M4)
   * - summed IR drop
     - VDD 0.417% + 1.136% = 1.553%, VSS 0.502% + 1.129% = 1.631%
   * - drc stand-in
     - all 34,494 M4.W.3 markers lie on M4 pins of memories inside the
       cores
   * - scan flush
     - the core's 4 chains and the top's 20 shift with no wrong bit
   * - four-state start
     - 33 control outputs, none unknown after reset

Flat timing no longer misses hold in shift at FF, so the ``flat_timing``
row of ``signoff/pending`` is gone. Flat timing and the top's own timing
now see the same 16 paths into the cores' scan inputs.
