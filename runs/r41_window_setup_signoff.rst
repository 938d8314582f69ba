R41: the window round with a setup margin, and sign-off
=======================================================

R40's top missed setup at sign-off by 0.7 ps on ``load_valid`` to
``u_load_path.in_ready``. The window round (``20_eco_window``) had aimed
setup at the flow's zero, and sign-off read the path's setup 3.9 ps and its
hold 5.4 ps below the flow. The round now keeps setup 4 ps above the flow's
zero at the top, with hold still against 7.5 ps. It keeps working an endpoint
while some change still raises the lesser margin, and it tries the cells of
both the hold and the setup path. A cell on a port net takes only plain
buffers, which sign-off wants there (commit ``91992df``).

The round
---------

The top was rebuilt from stage ``20_eco_window`` on R40's database. The
round made four changes::

    _29624_ AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_R: setup 5.7, hold 10.5 ps
    _31464_ INVx1_ASAP7_75t_R -> INVx3_ASAP7_75t_SL: setup 6.4, hold 10.2 ps
    u_load_path.in_ready$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL: setup 6.4, hold 10.7 ps
    _31464_ INVx3_ASAP7_75t_SL -> INVxp67_ASAP7_75t_L: setup 8.3, hold 10.5 ps

The AND gate also drives ``u_load_path.fire_q``, which became the worst
setup path in the flow at +5.0 ps at SS (final DEF ``12c204f0...``). Timed
with R40's sign-off parasitics before the sign-off run, it read +1.0 ps and
``in_ready`` +4.4 ps of setup and +5.3 ps of hold.

Three trials of the round on R40's database came first. With the setup
margin alone the round stopped after its first change (the AND gate), at
+1.7 ps of setup by sign-off's parasitics. Working the endpoint on, it
made the load port's buffer an HB1xp67 delay cell. The flow's own
port-buffer test counts only BUF and INV cells, and sign-off wants a buffer
at each port, so port cells now take only BUF masters; whether sign-off
would take a delay cell there was not tried. The first
form of that test also counted the supply nets as port nets, which barred
every cell but buffers. It chose two BUFx24s, at the flow's +8.5 ps of setup
and +7.1 ps of hold.

A clean clone of ``91992df`` ran CI's script with an empty home folder:
``2 passed, 0 failed`` in 24 minutes. Its flow rebuilt both final DEFs with
the same checksums (core ``830d24af...``, top ``12c204f0...``).

Sign-off
--------

The core's run of R40 stands, since its files did not change. The top's
first run reported a failure in crossings::

    FAIL  crossings    4 of 5 items passed
          fail unlisted/func: 16 crossings with no [[crossing]] entry:
          scan_in[15] (asynchronous) to u_core3.scan_in[3] (clk)

The views' new arcs make the cores' ``scan_in`` pins clocked endpoints, and
in functional mode the top's ``scan_in`` ports are false paths, which the
check takes as asynchronous inputs. They are held at 0 in functional use
and reach only chain heads whose scan enable is 0, so they are now listed as
a static crossing in functional mode (commit ``7e2b765``). The run was
stopped and started again (94 minutes)::

    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 34494 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    FAIL  record       17 of 18 items passed
          fail excepted_endpoints: 1464, recorded as 1448 (within 0.02)
    SIGNOFF FAIL rme_top (not signed off): 28 passed; failed: record;
      open: drc; not applicable: frozen, antenna, rebuilt, faults

The 16 new excepted endpoints are the cores' scan inputs under functional
mode's false path from ``scan_in``.

Setup is +1.1 ps at SS (``load_valid`` to ``fire_q``), hold +5.3 ps at SS
(``load_valid`` to ``in_ready``) and +11.1 ps at FF. In shift at FF the
path into ``u_core2``'s scan input reads +13.8 ps::

    Startpoint: scan_in[8] (input port clocked by clk)
    Endpoint: u_core2 (rising edge-triggered flip-flop clocked by clk)
                                        0.0138   slack (MET)

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - R39
     - R40
     - R41
   * - setup at SS
     - +1.5
     - -0.7
     - +1.1
   * - hold at SS
     - +8.1
     - +5.2
     - +5.3
   * - hold at FF
     - +13.7
     - +11.1
     - +11.1
   * - core scan inputs timed
     - none
     - 16
     - 16
   * - M4.W.3 markers
     - 34,547
     - not run
     - 34,494

The own checks
--------------

They ran on R41's files after the sign-off. Flat timing passes in every
mode and corner (func SS setup +1.1 ps and hold +5.3 ps, func FF hold +8.6
ps, shift SS hold +23.4 ps, shift FF hold +7.6 ps). Clock slew, skew, the
SLVT share (top 10.6%), the drc stand-in (all 34,494 markers on memory pins
inside the cores) and the scan flush pass. The trunk-layer check fails at
the top::

    violation: trunk net clknet_u_core1_9: wire on M4 at (343.440, 187.587)
      to (345.312, 187.587), away from its pins
    FAIL: rme_top: 5 trunk layer violations

The net into ``u_core1``'s ``clk`` pin leaves its repeater on M4 and climbs
through M5 1.6 um above the core's edge. The flow's route repair did not see
it. Its list of trunk nets leaves out the nets into the cores' clock pins,
because they end on no register, and its test took any shape within 1 um
of a pin's centre as pin access. The dip was already there before the
window round, in the layout of stage ``19_route_repair``, which R40 shares.
The fix is in R42. The four-state start was not run on R41.

The record table's excepted endpoints were renewed from this layout with
``--only exceptions --record`` (1448 to 1464, commit ``0e1f75f``).
