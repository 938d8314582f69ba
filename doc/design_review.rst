Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each fault below was shown with a failing
case and the plan was changed. A second set of cases (R2-1 to R2-5) came from
a later reading of the plan and is handled the same way. The last column names
the bench run (``tb/``, run as ``+test=NAME``) or flow run that covers the
case; ``runs/`` and the README say whether it passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A short ray's end marker leaves the stepper long before its samples
       reach the compositor. A retirement that also sent a marker would send
       the pixel twice and free the slot twice.
     - high
     - The end marker is the only end of a ray. Retirement sets a drop bit and
       a stop request held in a 64-bit pending vector at the stepper.
     - ``retire``: transmittance crosses 1/256 on the last and the
       second-to-last sample; one pixel a ray, pixel count equals ray count
   * - DR-2
     - A core's write to a reorder bank in the cycle of the in-order read of
       that bank loses one access.
     - high
     - Per-bank arbitration: the write wins, the read waits a cycle. A
       four-to-one write arbiter with ready back to the cores.
     - ``backpressure`` and ``workload`` (all four cores write while pixels
       drain)
   * - DR-3
     - Crossings whose ends are reset by different resets leave the core-side
       configuration undefined after ``rst_n`` alone, and APB writes during
       ``rst_n`` are accepted.
     - high
     - Both ends of every crossing reset while either reset is asserted; the
       APB side resends its configuration when ``rst_n`` ends; an access
       during ``rst_n`` ends with ``pslverr``.
     - ``reset_clk`` (twice, different histories, access during reset, first
       access after), ``reset_apb``, ``reset_ports`` (``presetn`` at the
       minimum length, which lets both ends be in reset together, with
       transfers on both ports)
   * - DR-4
     - Top links over the north cores on M7 cannot be repeated and break the
       slew limit.
     - high
     - No top signal or clock over a core; west margin of at least 25 um and
       a 12 um channel with repeater rows; 64-bit links.
     - top placement with routing blockages over the cores; the floorplan
       check; slew and trunk-layer checks on the routed top
   * - DR-5
     - The stage budget assumed 60 ps of flop overhead; the derated scan flop
       costs about 155 ps.
     - medium
     - About 480 ps of logic a stage with RVT flops, 515 ps with LVT; SRAM
       read 270 ps.
     - placed timing at SS with scan flops, clock gates, derates and
       uncertainty (``runs/``)
   * - DR-6
     - Ready registered on both sides arrives late, so transfers are lost or
       loads run at a fraction of the rate.
     - medium
     - Credit-based links; each receiver buffers the round trip (8
       transfers).
     - ``backpressure`` (random gaps and pixel back-pressure), ``workload``
       (full-rate loads)
   * - DR-7
     - A model swap lands on each core at a different cycle, so one pixel
       mixes two models; table loads overwrite live tables; the cached
       occupancy word stays stale.
     - medium
     - Model bit per ray; drained status; old rows written only when drained;
       table loads only while paused and idle; an occupancy write clears the
       cached word.
     - ``swap``, ``loads_busy`` (including the occupancy reload)
   * - DR-8
     - Cores leave reset after the top; rays dispatched in the gap are lost
       and the pixel port stops.
     - medium
     - Each core reports out of reset; the top holds dispatch and loads until
       all four report, and stays in reset until all four have entered it.
     - ``reset_both`` (minimum length, random start, each phase of a
       transfer, and a ray and a beat taken in the first cycle of ready
       after each reset)
   * - DR-9
     - Gated reorder valid bits see no edge during reset with ``pix_ready``
       low, so a stale pixel leaves after reset.
     - medium
     - Every clock gate is open while its domain's reset is asserted; flops
       that drive gate enables are on ungated clocks.
     - ``reset_clk`` with ``pix_ready`` held low; four-state simulation after
       reset
   * - DR-10
     - The throughput figure counted samples entering the MLP, so early
       retirement hid wasted work.
     - medium
     - The figure counts composited samples; the stepper moves to another ray
       after every sample.
     - ``workload``: ``FIGURE sample_rate_pct`` with the dropped samples
       printed beside it
   * - DR-11
     - The core's ``clk`` pin defaults to M5 and the top's to M4, so the
       top's trunk runs below M6.
     - medium
     - Core ``clk`` pin on M6 at the north edge, top ``clk`` port on M6.
     - trunk-layer check on both routed levels
   * - R2-1
     - A ray with a zero direction, or a step that shifts to zero, never
       advances; no marker is sent and the engine hangs.
     - high
     - A ray ends with its normal marker, after at most one sample, whenever
       its step is under 128 units on every axis. The first fix ended only
       zero steps, and a small negative direction, which the shift rounds to
       -1, marched up to 65,536 positions while the pixels behind it waited.
       With the minimum step the longest legal ray visits 512 positions.
     - ``zero`` (short, zero and -1 steps beside the two longest legal rays)
   * - R2-2
     - After ``rst_n`` alone, rays and loads are accepted before the
       configuration has been restored, with default step and model.
     - high
     - The ready outputs and dispatch wait until the configuration has
       reached every core.
     - ``reset_clk`` (a ray in the first cycle of ``ray_ready``, rendered
       with the old configuration)
   * - R2-3
     - A late stop request ends the next ray in the same slot.
     - high
     - Retiring a slot clears its pending stop bit.
     - ``retire`` and the stepper unit test that refills a slot during a stall
   * - R2-4
     - No sign-off check applies the 7% aging derate, so a path that passes at
       1.05 and fails at 1.124 would be signed off.
     - medium
     - The SDC of every mode sources the grade, which sets the late derate
       to 1.1235 at SS, so the sign-off command's own setup and hold checks
       apply the aging derate at both levels; the flat timing script reads
       the same SDC.
     - sign-off run R6: the effective SDC at SS carries
       ``set_timing_derate -late 1.123500``
   * - R2-5
     - The top's IR-drop analysis has no power figure for the four cores.
     - medium
     - The sign-off command loads each hardened block with its own run's
       power by default (134.5 mW for the core in R11, SRAMs included); the
       top's configuration does not override it. The command draws each
       core's current at the middle of its supply pins, which put the top's
       first drop at 5.9% (VDD) and 6.7% (VSS) against 1.7% (run R12); a
       wide pair of M7 straps now meets each core's pins at the middle.
     - the top's ``ir`` check: R12 (failed), R13
