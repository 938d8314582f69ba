R33 to R36: the top on the RTL that closes the ports on presetn
===============================================================

The RTL of commit ``c61fa23`` closes the ray and load ports when the core
domain sees ``presetn`` fall (``port_close`` in ``rme_reset_ctrl``), one
gate more at the top than R30's netlist. Global placement moved with it, and
the top no longer closed with R30's flow. Four runs of the top's flow, each
on the routed core of R30 (final DEF ``830d24af...`` in every run), led to
the flow of commit ``f0ef117``.

R33: the first run
------------------

A ``make signoff`` from a clean clone of ``c61fa23``, stopped once the top
had routed, since its figures could not pass:

::

    level rme_top, stage final, corner SS
    worst slack max -35.8
    worst slack min 5.9
    slew survey before: 0 data pins, 5 clock tree pins
    slew survey after: 0 data pins, 4 clock tree pins

The worst path was ``load_valid`` to ``u_load_path.in_ready``. The clock
pins over 45 ps were inputs of tree buffers fed by spans of 90 to 125 um on
the trunk layers (``clknet_6_0_0_clk``, 89 um of wire, read 48.1 ps at
``clkbuf_7_0_0_clk/A``; ``clknet_9_0_0_clk``, 125 um, 58.6 ps). The tree
had aimed at 31.5 ps on its own estimate. The slew ECO gave both drivers a
BUFx16f, and the rerouted ``clknet_6_0_0_clk`` grew to 104 um and read
55.3 ps.

R34: tree spans of at most 75 um
--------------------------------

The fit of the extracted trunk chains in the top's settings gives 33 ps at
75 um from a BUFx12f, so the tree now takes ``-distance_between_buffers 75``
at the top. Before the slew ECO 14 leaf buffer inputs read 45.2 to 49.3 ps,
and after it none was over 45 ps. The setup miss stayed: -19.6 ps at SS
(TNS -75.8 ps over eleven endpoints), again at ``in_ready``. The path ran
from the AND of ``load_valid`` and ``in_ready`` (4.7 um from the pin) to the
OR5 of ``in_ready``'s next value at x = 137 um, which stood beside the
credit and configuration registers that feed its other inputs, and back to
the register at x = 13 um, with three BUFx12f repeaters each way.

R35: the load_valid gates fenced
--------------------------------

The floorplan now adds the gates between ``load_valid`` and the fenced
handshake registers to their fence (six gates, found by walking the netlist
from the port). The setup rounds then ended at +10.5 ps, but the FF hold
round put a BUFx2 on ``in_ready``'s path and on ``out_data[13]``'s for 1.3
ps of hold at FF, which cost 28.7 ps of setup at SS: -17.9 ps at
``in_ready`` and -4.0 ps at ``out_data[10]``.

R36: slower flavours before hold buffers at FF
----------------------------------------------

The FF round of the top now tries a slower flavour on the path before it
adds a buffer. One change (the AND of ``in_ready``'s path, LVT to RVT)
cleared FF hold, and no buffer was added.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold SS
     - hold FF
     - clock pins over 45 ps after the slew ECO
   * - R33
     - -35.8
     - +5.9
     - n/a
     - 4
   * - R34
     - -19.6
     - +7.6
     - +8.5
     - 0
   * - R35
     - -17.9
     - +11.7
     - +4.2
     - 0
   * - R36
     - +1.5
     - +0.3
     - +4.1
     - 0

R36's worst setup and worst hold at SS are both ``load_valid`` to
``in_ready``: the window between the two checks on that path is 1.8 ps
wide. Its clock arrives 113 ps earlier for setup than the reference
register's does for the launch, and 117 ps later for hold, since the
grade's derates act on some 600 ps of tree with no common path to credit at
an input port. R30's sign-off read that path at +14.3 ps of hold.

The sign-off command's timing group on R36's files (stopped once five of
its six sessions had written their reports; shift at FF was not read)
moves that window further:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +4.3 (``load_valid`` to ``in_ready``)
     - -5.7 (``load_valid`` to ``in_ready``)
   * - func TT
     - +152.2
     - +14.3
   * - func FF
     - +191.7
     - +3.8
   * - shift SS
     - +415.6
     - -5.7
   * - shift TT
     - +536.4
     - +14.3

Sign-off reads the path 2.8 ps better in setup and 6.0 ps worse in hold than
the flow, so the window there is -1.4 ps, and no change of cells on the path
alone can meet both checks. The launch reference is
``u_reorder.pix_data[33]`` (504.6 ps early at SS), and the capture clock at
``in_ready`` arrives at 628.1 ps late. A probe on R36's database swapped each
cell of the path in turn: faster cells widen the window (the port buffer as
a BUFx6f SLVT: +29.6 ps setup, -20.2 ps hold), but the hold delay that must
then come back costs more setup than it gives hold (a BUFx2 about 30 ps of
setup for 22 ps of hold), and an AND2 with both inputs tied in place of a
hold buffer did no better. R37 has the same top DEF (``088f4b40...``).
