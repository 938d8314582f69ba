R26: the flow's timer against sign-off, endpoint by endpoint
============================================================

The ECO rounds judge a layout by the flow's own timer, on the router's
extraction of the routed database with the level's SDC and one corner a
session, as ``flow/common/final.tcl`` reads them. On R24's top it read setup
+15.0 ps and hold +6.4 ps at SS, where sign-off read +6.8 ps and +2.9 ps.
This run compares the two timers on the worst endpoints of both levels, on
the routed layouts of R22 (core) and R24 (top) as they were built, with the
scripts of commit ``4aeb5a4`` and the dump script added after it. Slacks are in ps, and a spread is the flow's
slack less sign-off's, so a positive spread is where the flow is optimistic.

What was run
------------

* ``signoff run signoff/rme_core.toml --only parasitics,slack -j 4`` (16
  minutes) and ``signoff run signoff/rme_top.toml --only parasitics,slack
  -j 2`` (50 minutes), each with ``--out`` to a folder of its own, one after
  the other. Both gave R22's and R24's figures again:

  ::

      rme_core  PASS  slack        36 of 36 items passed, 947 s
                figures: period_ns=0.7407 setup_slack_ns=0.005171 hold_slack_ns=0.005813
      rme_top   PASS  slack        36 of 36 items passed, 2968 s
                note: timed by the project's Liberty views as given, not flat: rme_core
                figures: period_ns=0.7407 setup_slack_ns=0.006849 hold_slack_ns=0.002918

* ``flow/common/endpoint_slacks.tcl`` (new) through ``tools/run_stage.sh
  LEVEL endpoint_slacks`` with ``PNR_CORNER`` SS and FF and two threads. It
  reads the last stage's database, the libraries and the SDC as the final
  report does, and writes the worst slack of every endpoint within 300 ps,
  the constraints as read, and the 20 worst paths. Each level and corner was
  read four times: on the router's extraction in the flow's order (the
  flow's view, used in the first table), on sign-off's SPEF
  (``PNR_SPEF``), and both again with the SDC read after the parasitics
  (``PNR_ENDPOINT_ORDER=signoff``). A session took 10 to 35 s.

* Endpoints were matched by pin name against sign-off's own list of every
  endpoint's worst slack (``timing/func/CORNER/sta.tsv`` in its output).
  All of sign-off's worst 100 were found in the flow's lists, at every level
  and corner. Only the functional mode was compared. The matching and the
  tables were made by a short script that is not kept in the repository.

Spread on the worst 100
-----------------------

Sign-off's 100 worst endpoints of each level, corner and check, against the
flow's view. The last column keeps the flow's timer but reads sign-off's
SPEF, which separates the extraction from the rest.

.. list-table::
   :header-rows: 1

   * - level, corner, check
     - flow worst
     - sign-off worst
     - spread min / median / max
     - max on the flow's worst 100
     - on sign-off's SPEF, min / median / max
   * - core, SS, setup
     - +4.5
     - +5.2
     - -3.5 / -0.8 / +1.6
     - +1.6
     - -1.6 / -1.6 / -1.5
   * - core, SS, hold (aging derates)
     - +18.7
     - +17.8
     - -2.1 / -0.1 / +3.2
     - +1.3
     - -0.1 / 0.0 / +2.8
   * - core, FF, hold
     - +6.2
     - +5.8
     - -0.5 / +0.2 / +3.3
     - +2.7
     - -0.1 / 0.0 / +3.4
   * - top, SS, setup
     - +15.0
     - +6.8
     - +5.3 / +6.6 / +9.4
     - +9.4
     - -0.8 / 0.0 / 0.0
   * - top, SS, hold (aging derates)
     - +6.4
     - +2.9
     - -4.2 / +4.9 / +9.9
     - +9.9
     - -1.7 / +6.2 / +6.5
   * - top, FF, hold
     - +6.1
     - +6.1
     - -1.9 / +0.1 / +1.3
     - +0.9
     - -4.9 / 0.0 / +0.7

At the top all of the worst 100 at SS are paths from input ports, at FF 93
are register paths. In the core the setup list is all input paths and the
hold lists are registers but for two or three input paths, which carry the
largest spreads (+3.2 at SS, +3.3 at FF).

Beyond the worst 100, the largest spreads among endpoints within 40 ps
(setup) or 25 ps (hold) of the flow's slack are +19.9 on the top's paths
into the cores (``u_core1/load_data[60]``, +35.3 in the flow and +15.4 at
sign-off), +2.6 on the top's registers at FF and +3.5 on the core's input
paths at FF.

Cause: the router's extraction
------------------------------

With sign-off's SPEF in the flow's session, the register paths of the worst
100 agree within 0.12 ps (0.64 ps at the top's FF), and the top's setup
moves from +15.0 to +6.8. The timers, the Liberty files (the same at each
corner), the grade's derates on cells and on the SRAMs' typical views, the
port drivers and loads of ``drive_load.sdc`` and the clock reconvergence
pessimism are therefore alike, and the extraction differs. Sign-off
extracts with OpenROAD from the same rules and cut resistances as the slew
survey of ``18_eco_slew``, whose SPEF equals sign-off's but for its date.
The router's own extraction, written out for comparison, has 4% more
capacitance in all (9% on the median net), 2% less resistance and no
coupling capacitance, and on the long clock nets (over 10 fF) 6% less.

The flow so reads the clock tree faster: the launch latency of the top's
registers is 13 to 16 ps shorter (median, of 570 to 710 ps), the core's
3 to 4 ps. It counts where a path runs between branches of unequal
latency. The top's input budgets count from a reference register clocked
at about 600 ps, and the registers at the ports capture at about 490 ps:

::

    ray_data[119] -> u_ray_queue.skid_data[119]   flow     sign-off SPEF
      reference register latency                  597.9    617.3
      capture latency                             482.7    494.5
      slack                                       +15.1    +6.8 (sign-off +6.8)
    link register -> u_core1/load_data[60]
      launch latency                              600.3    622.6
      u_core1/clk latency                         218.2    222.2
      slack                                       +35.3    +15.5 (sign-off +15.4)

Cause: the port budgets' reference register
-------------------------------------------

The SDC counts port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``). The flow reads the SDC before it extracts,
so the router chooses that register on arrivals without wires, and its form
of the procedure chooses another one than sign-off's even when the SDC is
read after the parasitics. Both lie near the mean, but their early arrival
differs by several ps, and hold from the ports follows it:

.. list-table::
   :header-rows: 1

   * - level, corner
     - flow
     - sign-off
   * - core, SS
     - ``u_encoder.g_lane[1].u_lane.g_set[0].g_level[1].acc_word[10]``
     - ``u_compositor.e2_head[28]``
   * - top, SS
     - ``u_reorder.out_entry[0]``
     - ``g_link[2].u_link.u_pix_rx.g_entry[0].value[36]``

At the top's worst hold endpoint (``load_valid`` to
``u_load_path.in_ready``) the reference arrives at 502.9 ps in the flow's
session on sign-off's SPEF and at 496.5 ps at sign-off, which is all of the
difference between +9.2 and +2.9 there. On the same SPEF this leaves hold
from the ports +2.8 to +3.4 optimistic in the core and up to +6.5 at the
top, and the core's input setup 1.6 pessimistic. The core's outputs
(``pix_data``, ``ray_credit``) read 20 to 56 ps pessimistic, with the
flow's reference register behind one of the encoder's clock gates. With
the SDC read after the parasitics the router chose yet other registers, and
the port spreads moved (top SS setup +4.2 to +5.0, hold up to +4.2 on
sign-off's SPEF) without closing.

Sign-off's lists hold no gating, recovery or removal check on these
layouts, and both timers time the top on the same views of the core, so the
core's views against flat timing do not enter here (flat timing is an own
check, R24).

What the spread asks of the ECO margins
---------------------------------------

A layout that the flow calls closed passes sign-off if each round's margin
covers the largest spread of an endpoint that the round can leave at the
margin. Taken here as the largest spread on either timer's worst 100 and
on every endpoint within 40 ps (setup) or 25 ps (hold) of the flow's slack,
plus 3 ps, rounded up to whole ps:

.. list-table::
   :header-rows: 1

   * - level, round
     - margin now
     - largest spread
     - margin that covers it
     - on sign-off's SPEF
   * - core, setup at SS
     - 5
     - +1.6
     - 5
     - 4
   * - core, hold at SS
     - 5
     - +3.2
     - 7
     - 6
   * - core, hold at FF
     - 2
     - +3.5
     - 7
     - 7
   * - top, setup at SS
     - 15
     - +9.4 (ports), +19.9 (into the cores)
     - 13 (ports), 23 (into the cores)
     - 4
   * - top, hold at SS
     - 5
     - +9.9
     - 13
     - 10
   * - top, hold at FF
     - 2
     - +2.6
     - 6
     - 4

The last column is what the same rule gives if the rounds time on
OpenROAD's extraction, as the slew survey already writes it, where only
the reference register is left between the timers. On R24's layout the
margins now held because the endpoints with the largest spreads had slack
to spare: the paths into the cores stood at +35 ps in the flow, and every
hold spread over 5 ps at +16.3 ps or more.

Not run
-------

The scan shift mode and the TT corner were not compared, nor were the
flat netlists. The spreads come from one layout of each level. The ECO
rounds were not run with the margins above, so their cost in buffers and
setup on the port paths, where setup and hold margins meet, is not known.
The router's extraction was compared with sign-off's as totals per net
only.
