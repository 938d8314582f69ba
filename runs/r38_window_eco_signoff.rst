R38: the window ECO and sign-off of the top
===========================================

R37's only timing miss was the hold of ``load_valid`` to
``u_load_path.in_ready`` at SS: -5.7 ps against +4.3 ps of setup on the same
path. A probe on R36's database swapped each cell of the path in turn and
read both checks at the endpoint with the flow's timer:

.. list-table::
   :header-rows: 1

   * - change
     - setup
     - hold
   * - none
     - +1.5
     - +0.3
   * - register SDFHx1 SLVT to SDFHx4 SLVT
     - -0.1
     - +7.5
   * - register SDFHx1 SLVT to SDFHx1 LVT
     - -2.0
     - +2.0
   * - port buffer BUFx4 RVT to BUFx4 LVT
     - +13.8
     - -7.8
   * - final inverter INVx1 RVT to INVx1 SLVT
     - +7.0
     - -2.6
   * - OR5x1 to OR5x2
     - -8.6
     - +1.4

The larger register is the one change that moves the window towards hold
and widens it. A last ECO round of the flow (``20_eco_window``, asked for
by the top's settings) now takes the worst hold path at SS below the level's
hold margin of 7.5 ps, tries every size and flavour of each cell's own
function on it (any buffer for a buffer), keeps the change that raises the
lesser of setup and hold most while no other endpoint drops below them, and
routes the changed cells again. On R37's database it made two changes:

::

    window ECO: u_load_path.in_ready$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL -> SDFHx4_ASAP7_75t_SL:
      u_load_path.in_ready$_SDFF_PP0_/D setup -0.1, hold 7.5 ps
    window ECO: port_buffer_116 BUFx4_ASAP7_75t_R -> HB1xp67_ASAP7_75t_L:
      u_load_path.in_ready$_SDFF_PP0_/D setup 4.3, hold 11.1 ps
    window ECO: 2 cells changed

The core does not ask for the round, and its final DEF is R30's
(``830d24af...``). The top's final DEF is ``862bab79...``.

The run
-------

A clean clone of commit ``4d89079`` built both levels to GDS with an empty
``build/`` in 18 minutes, and ``make signoff`` ran the command on both
levels side by side. The core's run ended in SIGNOFF PASS after 50 minutes.
Eight minutes into the top's run the kernel stopped its main process for
lack of memory (24 GB resident), while a ``--record`` run on R37's files
shared the machine; the make then went on to the own checks, which were
stopped. The top's sign-off ran again alone in the same clone, with
``runs/signoff.csv`` renewed from R37's files (commit ``99cd159``). The own
checks ran one at a time beside it, each once the sign-off files it reads
had been written.

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 34266 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=19026 cell_area_um2=6390.6 wire_length_um=4.4751e+05
      power_mw=566.99 period_ns=0.7407 setup_slack_ns=0.003613
      hold_slack_ns=0.003812 ...
    SIGNOFF OPEN rme_top (not signed off): 29 passed; open: drc; not
      applicable: frozen, antenna, rebuilt, faults

The top's run took 95 minutes. Setup is +3.6 ps at SS (``load_valid`` to
``in_ready``), hold +6.7 ps at SS (``load_data[0]`` to
``u_load_path.out_data[0]``) and +3.8 ps at FF (``load_data[10]``). The
static drop from the bump array is 1.34% on VDD and 1.29% on VSS. drc
sampled 720 of the die's 3,599 windows and found M4.W.3 alone (34,266
markers), the ``tool:`` row. Mutants: 29 of 30 and 18 of 20 (28 of 30 by the
design's own bench alone), survivors 28, 90 and 95 as in R31; 10 and 31 set
aside by the command's rule and redrawn. Coverage 99.93% of lines and
99.81% of branches. The core's run gave R30's figures again (SIGNOFF PASS,
29 checks).

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - R30
     - R37
     - R38
   * - setup at SS
     - +5.4
     - +4.3
     - +3.6
   * - hold at SS
     - +14.3
     - -5.7
     - +6.7
   * - hold at FF
     - +7.5
     - +3.8
     - +3.8
   * - verdict
     - OPEN (drc)
     - FAIL
     - OPEN (drc)

The own checks
--------------

All nine pass on R38's files. Each ran by itself in the clone:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew
     - core 41.8 ps at SS, 35.0 at TT, 33.3 at FF; top 42.0 ps at SS
       (``clkbuf_leaf_102_clk/A``), 36.3 at TT, 34.9 at FF; both modes
   * - skew
     - core 36.6 ps at SS; across the levels 83.6 ps at SS, 54.3 ps at TT,
       51.1 ps at FF over 62,261 registers (limit 120)
   * - SLVT share
     - core 13.0%, top 8.0% (3,288 of 41,341 cells)
   * - clock trunk layers
     - both levels pass
   * - flat timing
     - every mode and corner passes: func SS +3.6 ps setup and +6.7 ps
       hold, func FF +3.8 ps hold, shift SS +6.7 ps hold
   * - summed IR drop
     - VDD 0.417% + 1.343% = 1.760%, VSS 0.502% + 1.287% = 1.789% (limit
       2.5%)
   * - drc stand-in
     - all 34,266 M4.W.3 markers lie on M4 pins of memories inside the cores
   * - scan flush
     - the core's 4 chains and the top's 20 shift with no wrong bit
   * - four-state start
     - 33 control outputs, none unknown in 4,000 cycles after reset

The clock slew and skew checks read the top's parasitics once the sign-off
run had written them, and flat timing its timing sessions' SDC; the IR sum
and the drc stand-in ran after the top's report. ``make views`` then wrote
every hand-off view of both levels (exit 0).

A clean clone of commit ``2da6281`` (R38's design and flow, the sequential
sign-off target) then ran the CI script with an empty home folder: 2 passed,
0 failed, in 21 minutes, and its flow rebuilt both final DEFs with R38's
checksums (core ``830d24af...``, top ``862bab79...``).
