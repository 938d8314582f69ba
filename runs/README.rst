Runs
====

One row a run that decided something, newest last. Slack is the flow's own
timer at SS with the grade's derates (setup) and the worse of SS and FF
(hold), in ps, unless the row names the sign-off command. Area is the
standard-cell area without macros: from the synthesis report (R1), the
placed design area less the macros' LEF area (R2), or the sign-off
command's cell_area_um2 (R3, R6). Each run has a short record beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1
     - both
     - synthesis, L = 48
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - core 8,118; top 3,254
     - ``r1_synthesis.rst``
   * - R2
     - core
     - detailed placement
     - +15.8
     - 0
     - -8.1
     - n/a
     - n/a
     - 12,140
     - ``r2_placement.rst``
   * - R2
     - top
     - detailed placement
     - -70.8
     - -361
     - +18.7
     - n/a
     - n/a
     - n/a
     - ``r2_placement.rst``
   * - R3
     - core
     - routed, GDS
     - +5.0
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 13,722
     - ``r3_core_route.rst``
   * - R4
     - core
     - sign-off timing groups
     - (sign-off) pass
     - 0
     - -100 (shift)
     - n/a
     - n/a
     - n/a
     - ``r4_core_signoff_timing.rst``
   * - R5
     - top
     - global route (failed)
     - -280
     - -31,430
     - +0.6
     - 3,526
     - n/a
     - n/a
     - ``r5_top_route.rst``
   * - R6
     - core
     - routed, GDS, whole sign-off
     - +5.1 (sign-off +9.3)
     - 0
     - +13.9 (sign-off +9.8)
     - 0
     - 0 (deck: 1)
     - 13,475
     - ``r6_rtl_freeze.rst``
   * - R7
     - top
     - routed, GDS
     - +5.3
     - 0
     - +14.2 (FF)
     - 1
     - 1,332
     - n/a
     - ``r7_top_route.rst``
   * - R8
     - core
     - whole sign-off
     - +8.3 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 (deck: 1)
     - 13,590
     - ``r8_core_signoff.rst``
   * - R9
     - top
     - routed, GDS (clean run)
     - -72.6
     - n/a
     - +9.8 (FF)
     - n/a
     - 2,342
     - n/a
     - ``r9_clean_run.rst``
   * - R10
     - top
     - routed, GDS (main build, all stages at 8 threads)
     - +8.6
     - 0
     - +8.4 (FF)
     - n/a
     - 133
     - n/a
     - ``r10_top_clock.rst``
   * - R11
     - core
     - whole sign-off: SIGNOFF PASS
     - +1.87 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (deck: 0)
     - 13,344
     - ``r11_core_signoff.rst``
   * - R12
     - top
     - whole sign-off, stopped in drc
     - (sign-off) func pass
     - 0
     - -212 (shift)
     - n/a
     - not reached
     - n/a
     - ``r12_top_signoff.rst``
   * - R13
     - top
     - named sign-off checks on the final layout
     - -0.9 (sign-off)
     - -0.9
     - pass (sign-off)
     - n/a
     - 133 (router)
     - n/a
     - ``r13_top_final.rst``
   * - R14
     - top
     - sign-off drc alone on the final GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,109 (deck)
     - n/a
     - ``r14_top_drc.rst``
   * - R15
     - core
     - whole sign-off run on the core with port buffers everywhere
     - +5.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - n/a
     - 0 (deck)
     - 13,326
     - ``r15_core_signoff.rst``
   * - R16
     - top
     - supply grid, diagnostic static analysis and a routed trial
     - +7.0
     - 0
     - +6.0 (SS)
     - n/a
     - 133 (router)
     - n/a
     - ``r16_top_grid.rst``
   * - R17
     - top
     - sign-off slack and electrical on this commit's top
     - +9.6 (sign-off)
     - 0
     - +4.7 (sign-off)
     - n/a
     - n/a
     - n/a
     - ``r17_top_timing.rst``
   * - R18
     - core
     - whole sign-off run after the slew ECO stage: SIGNOFF PASS
     - +5.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - n/a
     - 0 (deck)
     - 13,326
     - ``r18_core_signoff.rst``
   * - R19
     - top
     - whole sign-off run to its end: 27 passed, ir fails, drc open (tool row)
     - +10.5 (sign-off)
     - 0
     - +4.7 (sign-off)
     - n/a
     - 0 (router check); M4.W.3 only (deck)
     - 6,311
     - ``r19_top_signoff.rst``
   * - R20
     - top
     - sign-off IR alone, fed from the bump array
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r20_top_ir_bumps.rst``
   * - R21
     - top
     - diagnostic supply analyses and top flows for the grid of the bump array
     - +2.3 (six threads)
     - 0
     - +5.9 (FF)
     - 0
     - 132 (router)
     - n/a
     - ``r21_top_grid_bumps.rst``
   * - R22
     - core
     - whole sign-off run from a clean build on a new machine: SIGNOFF PASS, R18's figures
     - +5.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - n/a
     - 0 (deck)
     - 13,326
     - ``r22_core_signoff.rst``
   * - R23
     - top
     - ECO rounds with threshold flavours; wide clock trunk trials (not kept)
     - +15.0
     - 0
     - +6.1 (FF)
     - 5 tracks on 5 edges (global route, after repair)
     - 132 (router)
     - n/a
     - ``r23_top_eco_flavours.rst``
   * - R24
     - top
     - whole sign-off run on the grid for the bump array: 28 passed, drc open (tool row)
     - +6.8 (sign-off)
     - 0
     - +2.9 (sign-off, SS)
     - n/a
     - 0 (router check); M4.W.3 only (deck)
     - 6,342
     - ``r24_top_signoff.rst``
   * - R25
     - both
     - route of both levels after the flow scripts were merged: final DEFs unchanged (same checksums)
     - core +4.5, top +15.0
     - 0
     - core +6.2, top +6.1 (FF)
     - n/a
     - core 0, top 132 (router)
     - n/a
     - ``r25_script_merge.rst``
   * - R26
     - both
     - flow timer against sign-off on the worst 100 endpoints of R22 and R24 (timing only)
     - top spread +5.3 to +9.4
     - n/a
     - top spread up to +9.9 (SS)
     - n/a
     - n/a
     - n/a
     - ``r26_flow_signoff_spread.rst``
   * - R27
     - both
     - trunk layers by net, route repair stage, pixel pins off the notch, trunk repeaters at 75 um, ECO margin trials
     - core +9.0, top +8.0 (hold margin 10 ps)
     - 0
     - core +8.7 (FF), top +4.8 (FF)
     - n/a
     - 0 (router, both)
     - n/a
     - ``r27_closure_classes.rst``
   * - R28
     - both
     - one make signoff from a clean checkout: core every design check passes (record failed on R22's figures); top under way
     - core +1.6 (sign-off), top +11.9
     - 0
     - core +8.6 (sign-off, FF), top +6.0 (FF)
     - n/a
     - 0 (router, both); core 0 (deck)
     - core 13,175
     - ``r28_clean_signoff.rst``
   * - R29
     - both
     - trials on R28's files: flat timing on the top's port reference pins, clock slew ECO on the top's stage 17, pad study on the core's GDS
     - top +12.6 (clock ECO at no margin)
     - 0
     - top +6.9 (SS), +7.7 (FF)
     - n/a
     - pads: none clean in both views
     - n/a
     - ``r29_closure_trials.rst``
   * - R30
     - both
     - release 1.0: one make signoff from a clean checkout of c5fc452; core SIGNOFF PASS, top SIGNOFF OPEN on drc's tool row alone, every own check passes
     - core +1.6, top +5.4 (sign-off)
     - 0
     - core +8.6, top +7.5 (sign-off, FF)
     - n/a
     - 0 (router, both); core 0 (deck); top M4.W.3 alone
     - core 13,175; top 6,303
     - ``r30_release_signoff.rst``
   * - R31
     - both
     - the command's function groups from a clean clone of 3fc37fe on R30's files: all pass; mutants core 29 of 30 and 18 of 20, top 29 of 30 and 18 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r31_bench_mutants.rst``
   * - R32
     - top
     - the command's drc alone, again, on R30's GDS: M4.W.3 alone (34,204 markers), as R30
     - n/a
     - n/a
     - n/a
     - n/a
     - top M4.W.3 alone
     - n/a
     - ``r32_top_drc_again.rst``
   * - R33
     - top
     - the RTL that closes the ports on presetn, first run, stopped after routing: setup miss on ``load_valid`` to ``in_ready``, 4 clock pins over 45 ps after the slew ECO
     - -35.8
     - -35.8
     - +5.9
     - n/a
     - 0 (router)
     - n/a
     - ``r33_top_port_close.rst``
   * - R34
     - top
     - tree spans of at most 75 um: no clock pin over 45 ps; the OR of ``in_ready``'s next value 130 um from its register
     - -19.6
     - -75.8
     - +7.6
     - n/a
     - 0 (router)
     - n/a
     - ``r33_top_port_close.rst``
   * - R35
     - top
     - the ``load_valid`` gates fenced with the handshake registers; the FF hold round's buffers cost 28.7 ps of setup at SS
     - -17.9
     - -21.9
     - +4.2 (FF)
     - n/a
     - 0 (router)
     - n/a
     - ``r33_top_port_close.rst``
   * - R36
     - top
     - slower flavours before hold buffers at FF; the command's timing group reads -5.7 ps of hold at SS on ``in_ready``
     - +1.5
     - 0
     - +0.3 (SS)
     - n/a
     - 0 (router)
     - n/a
     - ``r33_top_port_close.rst``
   * - R37
     - both
     - make signoff on R36's layout: core SIGNOFF PASS; top SIGNOFF FAIL on hold (-5.7 ps at SS, ``in_ready``), on power, IR and levels (the core's report not yet written) and on the record
     - core +1.6, top +4.3 (sign-off)
     - 0
     - core +8.6 (FF), top -5.7 (SS) (sign-off)
     - n/a
     - 0 (router, both); top M4.W.3 alone
     - core 13,175; top 6,391
     - ``r37_port_close_signoff.rst``
   * - R38
     - both
     - the window ECO round on the top; make signoff from a clean clone of 4d89079 (the top's sign-off again alone after the kernel stopped it for memory): core SIGNOFF PASS, top SIGNOFF OPEN on drc's tool row alone, every own check passes
     - core +1.6, top +3.6 (sign-off)
     - 0
     - core +8.6, top +3.8 (sign-off, FF)
     - n/a
     - 0 (router, both); core 0 (deck); top M4.W.3 alone
     - core 13,175; top 6,391
     - ``r38_window_eco_signoff.rst``
   * - R39
     - both
     - the crossing's write flags for ``LOAD_ADDR`` and ``LOAD_TARGET``; the top placed and routed anew, make signoff's steps from an empty build: core SIGNOFF PASS; top SIGNOFF FAIL on the record alone (cell area -2.0% against R37's table), then, with the table renewed by ``--record``, SIGNOFF OPEN on drc's tool row alone; own checks pass but flat timing (shift FF hold -1.6 ps)
     - core +1.6, top +1.5 (sign-off)
     - 0
     - core +8.6 (FF), top +8.1 (SS) (sign-off)
     - n/a
     - 0 (router, both); core 0 (deck); top M4.W.3 alone
     - core 13,175; top 6,261
     - ``r39_load_index_signoff.rst``
   * - R40
     - both
     - the core's views with scan-input arcs and a shift ECO round at FF; the top routed again on R39's placement; core SIGNOFF PASS; the top's run with ``--only placement,exceptions`` read setup -0.7 ps at SS on ``load_valid`` to ``in_ready``
     - core +1.6, top -0.7 (sign-off)
     - -0.7 (top, sign-off)
     - core +8.6 (FF), top +5.2 (SS) (sign-off)
     - n/a
     - 0 (router, both); core 0 (deck)
     - core 13,175; top 6,271
     - ``r40_scan_views.rst``
   * - R41
     - top
     - the window round with a 4 ps setup margin; the top's scan inputs into the cores listed as a static crossing; SIGNOFF FAIL on the record alone (excepted endpoints 1464 against 1448, then renewed by ``--record``) and OPEN on drc's tool row; own checks pass but trunk layers (``clknet_u_core1_9`` on M4 and M5)
     - +1.1 (sign-off)
     - 0
     - +5.3 (SS) (sign-off)
     - n/a
     - 0 (router); M4.W.3 alone (deck)
     - 6,271
     - ``r41_window_setup_signoff.rst``
   * - R42
     - both
     - the route repair takes the cores' clock nets and the own check's pin-access rule, and ends the window round; top SIGNOFF OPEN on drc's tool row alone (core SIGNOFF PASS from R40); own checks pass, flat timing in every mode and corner
     - core +1.6, top +1.1 (sign-off)
     - 0
     - core +8.6 (FF), top +5.3 (SS) (sign-off)
     - n/a
     - 0 (router, both); core 0 (deck); top M4.W.3 alone
     - core 13,175; top 6,271
     - ``r42_trunk_repair_signoff.rst``
