R39: the load index flags, a new top and sign-off
=================================================

A host that wrote ``LOAD_ADDR`` twice in back-to-back APB accesses, while an
earlier write was still crossing to the core domain, had its beats written
at the old index. The configuration crossing sends one snapshot of the
registers per handshake and merges every write made meanwhile into the next
one. A write of ``LOAD_ADDR`` flipped a parity bit that the core side
compared with its copy, so two writes in one snapshot flipped it twice and
read as none, and the load path never reloaded its index. The clear of the
cached occupancy word on a write of ``LOAD_TARGET`` = 1 used the same kind
of bit.

Each of the two writes now sets a flag on the APB side, the snapshot that
goes out next carries it, and the send clears it (commit ``b00e466``). The
core side reloads the index or clears the cached word when the bit is set.
The bench's new run ``load_index`` writes ``LOAD_ADDR`` in three sequences,
back to back and with 1 and 3 idle ``pclk`` cycles between the writes,
before beats of every target, and renders the case after each (commit
``2ec1071``). On the RTL before the change it failed every one of the nine
back-to-back sequences with seeds 0 to 3, for example::

    ERROR cycle 11392 (8438336): occupancy target, STEP, LOAD_ADDR, LOAD_ADDR
      back to back: 20 of 64 pixels of model 0 wrong, first ray 0 ...
    ERROR cycle 38065 (28194497): hash target, STEP, LOAD_ADDR, LOAD_ADDR
      back to back: 63 of 64 pixels of model 0 wrong, ...

and every sequence with idle cycles passed. On the new RTL it passes with
the same seeds, in 2.5 s of CPU time. The twelve main runs take 27.5 s
together.

The layout
----------

The change touches only the top, so the core's files are R30's again
(final DEF ``830d24af...``). Both levels were built from an empty
``build/`` at ``b00e466`` in 18 minutes, and the top was placed and routed
anew (final DEF ``b7a36e3d...``). The worst path is again ``load_valid``
to ``u_load_path.in_ready``. The window ECO round took it from 0.7 ps of
hold at SS to 10.4 ps by one change::

    window ECO: hold27345 BUFx4_ASAP7_75t_R -> HB2xp67_ASAP7_75t_R:
      u_load_path.in_ready$_SDFF_PP0_/D setup 2.8, hold 10.7 ps
    window ECO: 1 cells changed

.. list-table::
   :header-rows: 1

   * - top, flow's timer
     - before the window round
     - final
   * - setup at SS
     - +15.0
     - +3.0
   * - hold at SS
     - +0.7
     - +10.4
   * - hold at FF
     - +13.4
     - +13.4

Sign-off
--------

The core's run (8 jobs) ended in SIGNOFF PASS after 25 minutes with R30's
figures. The top's first run stopped 48 seconds in, because older builds
had filled the disk (``close for final.odb failed``). They were removed, and
the top's run started again and took 100 minutes::

    PASS  slack        36 of 36 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 34547 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    FAIL  record       16 of 18 items passed
          fail cell_area_um2: 6260.6, recorded as 6390.6 (within 128)
          fail excepted_endpoints: 1448, recorded as 1456 (within 0.02)
    figures: ... synth_cells=19283 cell_area_um2=6260.6
      wire_length_um=4.5471e+05 power_mw=566.7 setup_slack_ns=0.001497
      hold_slack_ns=0.008082 ...
    SIGNOFF FAIL rme_top (not signed off): 28 passed; failed: record;
      open: drc; not applicable: frozen, antenna, rebuilt, faults

The new layout holds 2.0% less cell area and 8 fewer excepted endpoints than
the table, which R37's files wrote. The table was renewed from this layout
by the command's ``--record`` with ``--only placement,exceptions`` (commit
``e8edcff``), and the top's whole run was made again on the same files. It
took 102 minutes and gave the same figures::

    PASS  record       18 of 18 items passed
    SIGNOFF OPEN rme_top (not signed off): 29 passed; open: drc; not
      applicable: frozen, antenna, rebuilt, faults

Setup is +1.5 ps at SS (``load_valid`` to ``in_ready``), hold +8.1 ps at SS
on the same path and +13.7 ps at FF. Mutants: 27 of 30 and 18 of 20 (26 of
30 by the design's own bench alone). The draw took one mutant in the new
flag logic (survivor 10, argued in the bench's README) and renumbered the
ray buffer's survivor as 11; 28, 90 and 95 survive as before. Coverage
99.9% of lines and 99.6% of branches by the design's own bench.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - R38
     - R39
   * - setup at SS
     - +3.6
     - +1.5
   * - hold at SS
     - +6.7
     - +8.1
   * - hold at FF
     - +3.8
     - +13.7
   * - IR drop VDD, VSS
     - 1.34%, 1.29%
     - 1.14%, 1.13%
   * - M4.W.3 markers
     - 34,266
     - 34,547
   * - verdict
     - OPEN (drc)
     - OPEN (drc), after the table was renewed

The own checks
--------------

Each ran on R39's files once the sign-off had written its inputs. All but
flat timing pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew
     - core 41.8 ps at SS, 35.0 at TT, 33.3 at FF; top 42.3 ps at SS
       (``clkbuf_leaf_90_clk/A``), 36.6 at TT, 35.2 at FF; both modes
   * - skew
     - core 36.6 ps at SS; across the levels 85.9 ps at SS, 60.7 at TT,
       57.1 at FF over 62,259 registers (limit 120)
   * - SLVT share
     - core 13.0%, top 10.3% (4,419 of 43,039 cells)
   * - clock trunk layers
     - both levels pass
   * - flat timing
     - **fails** in shift at FF: hold -1.6 ps; func SS +1.5 ps setup and
       +8.1 ps hold, func FF +8.6 ps hold, shift SS +6.1 ps hold
   * - summed IR drop
     - VDD 0.417% + 1.136% = 1.553%, VSS 0.502% + 1.129% = 1.631%
   * - drc stand-in
     - all 34,547 M4.W.3 markers lie on M4 pins of memories inside the cores
   * - scan flush
     - the core's 4 chains and the top's 20 shift with no wrong bit
   * - four-state start
     - no control output unknown after reset

The flat miss is on the path from the top's ``scan_in[8]`` through a top
buffer into ``u_core2``'s scan input and its three hold buffers to the
chain head ``ray_data_q[15]``::

    u_core2/ray_data_q[15]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)  388.4  386.8  -1.6 (VIOLATED)
    u_core2/load_data_q[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL) 389.0  395.9   6.9 (MET)

The core's timing views are written from the functional constraints, in
which ``scan_in`` is false, so they hold no arc for the scan inputs (read
in ``rme_core_ff.lib``), and a session of the router on the top's database
in shift at FF found no timed path to ``u_core2/scan_in``. Neither the top's
shift round nor the top's sign-off therefore times these 16 paths, and only
flat timing sees them. The chain head's capture clock in the core arrives
64 ps after the top's reference register, against which the top's
``scan_in`` budget counts.

A probe outside the flow wrote the core's FF view again from the shift
constraints, where ``scan_in`` has its input delay, and that view holds hold
and setup arcs on the scan inputs. With it in place of the flow's view, a
router session on R39's top in shift at FF reads these hold slacks at the
cores' scan inputs:

::

    u_core2/scan_in[0]  -10.0 ps
    u_core2/scan_in[1]   +3.2 ps
    u_core0/scan_in[0]  +13.7 ps
    u_core2/scan_in[2]  +16.9 ps
    (the other twelve above +37 ps)

So views with these arcs let the top see the paths, at some pessimism
against flat timing, and a shift round at FF (the top's shift round times SS
alone) could repair them. Neither was built in this run, because the top
synthesizes on the core's view and the change needs a new top and a new
sign-off. The miss stands in ``signoff/pending``.
