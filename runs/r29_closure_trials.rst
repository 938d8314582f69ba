R29: flat timing's port reference, the clock slew ECO and the pad study
======================================================================

Three trials on R28's files (commit ``ccdc431``): its sign-off outputs, its
top database after stage 17, and its routed core. Each decided a change or a
row of ``signoff/pending``. The bench's figures were taken again on the
current tests as well.

Flat timing's port reference
----------------------------

R28's flat session at SS read -36.2 ps on ``load_data[90]`` to
``u_load_path.upper_half[26]``, where the top's sign-off read +3.2 ps on the
same path. The top's SDC places each port budget on the register nearest
the mean clock arrival (``at_mean_arrival``). The top's sign-off times the
cores by their models, so the mean is that of the top's own registers; on
the flat netlists it takes in the cores' registers, which arrive later, and
every port budget moved by the difference.

The flat session now takes each clock's reference pin from the SDC that the
top's sign-off wrote for the same mode and corner. On R28's files:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - reference pin of ``clk``
   * - func SS
     - +3.2
     - +12.7
     - ``g_link[1].u_link.u_pix_rx.g_entry[1].value[67]``
   * - func FF
     - +181.9
     - +7.5
     - ``g_link[3].u_link.u_pix_rx.g_entry[0].value[23]``
   * - shift SS
     - +458.5
     - +16.4
     - as func SS
   * - shift FF
     - +613.6
     - +7.5
     - as func FF

The TT sessions were not repeated here (R28's func TT passed with the old
reference, +112.9 ps and +13.3 ps). The self-test adds a pass at SS and FF
with a reference file, and fails for a missing pin, two pins for one clock,
a file without reference pins, and a missing file (44 cases, all as
expected).

The top's clock slew
--------------------

R28's top had two clock pins over 45 ps at SS: ``clkbuf_leaf_79_clk/A``
(45.7 ps) and ``clkbuf_leaf_80_clk/A`` (45.2 ps), two of the four large leaf
buffers that one BUFx8 (``clkbuf_11_2__f_clk``) drives up to 33 um away.
OpenROAD's extraction and timer read the same 45.7 ps as the own check on
sign-off's parasitics. With the BUFx8 swapped for a BUFx12f on the same
wires, the four loads read 36.5 to 33.5 ps.

The slew ECO stage (18) now also lists clock tree pins over the clock limit
and gives each such net's driver one size more. From R28's stage-17 top:

.. list-table::
   :header-rows: 1

   * - clock margin
     - nets changed
     - clock pins over the limit after
     - setup SS
     - hold SS
     - hold FF
   * - none (R28)
     - 0
     - 2 (45.7 ps)
     - +11.9
     - +6.1
     - +6.0
   * - 5% (42.75 ps)
     - 5, two of them high in the tree (``clknet_2_0_0_clk``,
       ``clknet_8_10_0_clk``)
     - 2 (``clkbuf_9_9_0_clk/A`` 46.3 ps, ``clkbuf_3_0_0_clk/A`` 45.4 ps)
     - +3.8
     - +11.3
     - +2.3
   * - 0 (45 ps)
     - 1 (``clknet_11_2__f_clk``, BUFx8 to BUFx12f)
     - 0
     - +12.6
     - +6.9
     - +7.7

With a margin, the stronger drivers high in the tree moved the port
budgets' reference register (the port paths lost 8 ps), and the two long
nets, rerouted, read slower at their far loads than before. Without a margin
only the failing net changes. On the final DEF of that trial (after stage
19) OpenROAD's extraction lists no clock pin over 45 ps of 8,172, and the own
clock slew check on that extraction reads 44.8 ps at ``clkbuf_9_9_0_clk/A``
(func SS, 8,799 pins, PASS). That pin keeps 0.2 ps. The core has no clock
pin over 45 ps (worst 41.8 ps) and is not changed.

The pad study
-------------

The top's drc flags M4.W.3 on the M4 landings of the core's supply vias onto
the memories' supply bars, since it sees the landings without the bars.
``tools/pad_study/run.sh`` takes the bars and the 30,651 vias onto them from
R28's routed core and runs the kit's deck on two windows of the core's GDS
(one over the 64x64 register file, 8 x 29.5 um; one over a 256x128 bank,
9 x 30 um), with the bars left out, as the top sees them, or drawn, as the
core sees them. Counts of M4 markers:

.. list-table::
   :header-rows: 1

   * - pads
     - top view, register file
     - top view, bank
     - core view, register file
     - core view, bank
   * - none
     - W.3 4
     - W.3 2
     - no W.3
     - no W.3
   * - 120 nm tall on each via
     - no W.3
     - no W.3
     - AUX.3 628 (M4 may not bend)
     - AUX.3 1,696
   * - 484 nm long on each via
     - W.3 36, S.2 10
     - S.2 26
     - S.2 10
     - as none
   * - 120 nm tall over each bar
     - as none less W.3
     - S.2 52
     - as none
     - as none (S.3, a stock rule, 104 to 206)

Markers that every row shares (W.1, W.5 and S.5 at the window's edges, and
S.2 and S.3 between the drawn bars and the core's wires onto the memories'
signal pins in the core view, which the core's sign-off does not count) are
left out. A pad taller than the 96 nm bar bends the merged shape in the
core's view. A pad long enough to leave the width rule's reach meets other
M4 within 40 nm. A strap over a bank's whole bar ends 24 nm from the core's
wire onto the memory's signal pin beside it, which the top's view judges
(M4.S.2, 40 nm). No pad kind here is clean in both views, so the
``tool:`` row stays with this reason. The windows are two of many: the
study shows where each kind breaks, not that a kind would pass elsewhere.

The bench's figures
-------------------

``signoff run --only bench --record`` on both levels with the current tests
(the short-step and single-axis streams sent to every core) read 182,241
cycles, a 97% sample rate and 1 dropped sample, as R28; ``runs/signoff.csv``
did not change. The runs took 67 s in all.
