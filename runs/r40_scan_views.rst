R40: scan arcs in the core's views, and a new top
=================================================

In R39 flat timing missed hold by 1.6 ps in scan shift at FF, from the
top's ``scan_in[8]`` into ``u_core2``'s chain head. The core's timing views
were written from its functional SDC, where ``scan_in`` is a false path, so
they held no arc on the scan inputs. The top then saw no path into the 16
chain heads behind the cores' ``scan_in`` pins, neither in its repair nor in
its sign-off.

The views are now written with the scan inputs timed (commit ``006699f``);
functional use and the core's own sign-off keep the false path. The new
FF view holds hold arcs of 66 to 137 ps on ``scan_in[0]`` to ``scan_in[3]``,
and nothing else in it changed but the numbering of its table templates.
A new stage, ``16_eco_shift_ff``, gives scan-path hold an ECO round in
shift at FF beside the one at SS, with 8 ps of margin at the top, and both
rounds list the hold and setup slack of each core scan input on extracted
wires. They stop the build if one has no timed path.

The layout
----------

The build went on from R39's folder at ``f5837c8``. Both levels ran again
from the clock tree, because the common routing script changed. The core
came out unchanged (final DEF ``830d24af...``); its shift round at FF found
hold +8.7 ps and changed nothing. The top was synthesized again on the new
view, which gave R39's netlist and therefore R39's placement, and its
routing stages gave a new layout (final DEF ``214a5d82...``). Its shift
hold stage before routing, which times SS and FF together, already saw the
new arcs, so the ECO rounds found every scan input met::

    level rme_top, stage 16_eco_shift_ff, corner FF, rme_top.shift.sdc
    pin                       hold (ps) setup (ps)
    u_core0/scan_in[0]             24.1     6821.7
    u_core2/scan_in[0]             12.5     6835.3
    u_core2/scan_in[1]             15.6     6830.9
    (13 more, +27.9 ps and above)

At SS the least was +38.3 ps (``u_core2/scan_in[0]``). The flow's timer
left setup at +3.2 ps at SS, and hold at +10.6 ps at SS and +11.1 ps at FF.

Sign-off
--------

The core's run (8 jobs, 33 minutes beside the top's run below) ended in
SIGNOFF PASS with R39's figures. The top's run with ``--only
placement,exceptions`` also extracted and timed the layout. Cell area was
6270.5 um2 and the excepted endpoints 1464, within 2% of the record table.
Its shift timing at FF now lists the path into ``u_core2``'s scan input::

    scan_in[8] (in) -> rebuffer1526 -> hold31411 -> u_core2/scan_in[0] (rme_core)
                                        0.3374   data arrival time
                                        0.3236   data required time
    slack (MET) 13.8 ps

Setup, though, failed at SS on the load handshake::

    Startpoint: load_valid (input port clocked by clk)
    Endpoint: u_load_path.in_ready$_SDFF_PP0_
    -0.0007   slack (VIOLATED)

with hold +5.2 ps on the same path. The window round had left it at +3.2 ps
of setup and +10.6 ps of hold in the flow, so sign-off read setup 3.9 ps and
hold 5.4 ps lower, against 1.5 and 2.3 ps in R39. The round aimed setup at
the flow's zero and stopped as soon as hold met its 7.5 ps.

A session of the router on R40's database with sign-off's parasitics and
constraints tried every size and flavour of each cell on the path. Single
changes reach about +3 ps on both sides (the inverter before the register
as an INVx2 in SLVT: setup +3.1, hold +3.3 ps), and a stronger register
moves the window towards hold (SDFHx4: hold +12.9 ps for setup -1.8 ps).
The fix that followed is in R41: the round keeps setup 4 ps above the
flow's zero and keeps working the endpoint while a change still raises the
lesser margin. The full top run that had started on this layout was stopped
once these figures were read.
