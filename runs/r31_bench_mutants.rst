R31: the bench's runs for the last four survivors
=================================================

R30 left four mutants with neither a kill nor an equivalence argument: core
12 and top 9, 26 and 99. Each got a better test, and the sign-off command's
function groups (lock, design, bench, gatesim, coverage, mutants) were run
again on both levels from a clean clone of commit ``3fc37fe``, with R30's
synthesized netlists, layouts and core views in ``build/``. The RTL, the
constraints and the flow are those of R30 (commit ``c5fc452``), so the draw is
the same, and only the bench, its cases, the run list and the sign-off
configurations' extra benches differ. Both levels ran side by side at six jobs
each and took 20 minutes.

Causes and tests
----------------

Top 99 (core 3's lower pick reads the node over slots 52 to 55 as valid
always). With slots 0 to 55 empty the pick returns slot 55, so the core
hangs once its last rays sit in slots 56 to 62 and the pointer has passed
them. The ``slots`` case had its long rays in slots 54 to 62, and a probe
bound to the stepper in a separate build showed them ending in slot order
within one round, so the pointer never wrapped with 54 and 55 empty. The
long rays now sit in slots 56 to 62, and they march about 4,700 cycles after
slot 55 has ended.

Core 12 (bit 2 of ``in_flight_q`` of the MLP's output order read as 0). The
count reaches 4 only when the compositor holds the MLP's output for more
than a pass, and the top's pixel links never stall that long. A new
testbench drives ``rme_core`` at its own ports (``tb/core/``) and holds the
pixel credits until the compositor's pixel queue is full; a probe saw
``in_flight_q`` at 4 for 866 to 1,912 cycles in each of its three runs. It is
an extra bench of the core's sign-off.

Top 9 (bit 14 of ``DROPS1`` stuck at 0). The new ``drops`` run retires every
ray at its second sample and keeps about one ray in each core, which drops
about ten samples a ray. ``DROPS1`` passes 16,384 after 326,708 cycles (35 s
of simulation), and every counter read must be at least the one before. It
is an extra bench of the top's sign-off, because it is too long for the
design's own runs.

Top 26 (the status snapshot follows the status while the crossing is in
reset). A probe run showed that the first status read that ``presetn``
allows returned a ``PIXEL_COUNT`` 10.6 to 14.9 ``pclk`` cycles old, the copy
from when ``presetn`` fell, while the specification promised 8. The
specification now states that behaviour (section Resets of the interface
specification), and the new ``reset_status`` run checks it with eight
pulses. The mutant's copy is newer than the fall and fails the run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - R31
   * - core mutants, all (design's own bench alone)
     - 28 of 30 (28)
     - 29 of 30 (28)
   * - core mutants, control
     - 18 of 20
     - 18 of 20
   * - core survivors
     - 5, 12, 102, 105
     - 5, 102, 105
   * - top mutants, all (design's own bench alone)
     - 26 of 30
     - 29 of 30 (28)
   * - top mutants, control
     - 17 of 20
     - 18 of 20
   * - top survivors
     - 9, 10, 26, 28, 90, 95, 99
     - 28, 90, 95
   * - top lines and branches covered
     - 99.8%, 99.4%
     - 99.9%, 99.8%
   * - core lines and branches covered
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - bench runs, in all
     - 64 s (top)
     - 56 s (top), 57 s (core)

From the command's log of the top::

    PASS  bench        16 of 16 items passed, 397 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 1245 s
            note: all: set aside by rule, without proof, and redrawn: 10, 31. ...
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL rme_top (not signed off): 6 passed; ...

The draw's kills were core 12 by ``rme_core_tb`` (``+test=credits
+seed=1``), top 9 by ``drops``, top 26 by ``reset_status`` and top 99 by
``slots``. Top 10, which R30 left as a survivor argued equivalent, was set
aside by the command's rule this time, together with 31, and both were
redrawn. The remaining survivors are those argued equivalent at the top in
the bench notes (core 5, 102, 105; top 28, 90, 95).

A clone of commit ``3f7ac45`` run as CI runs it (an empty ``HOME``, no
environment beyond the tools' paths) passed in 31 minutes (2 passed, 0
failed). Its flow rebuilt both final DEFs with R30's checksums
(``830d24af...`` for the core, ``876b0240...`` for the top), so R30's
layout is the layout of this commit.

Not run
-------

Only the function groups ran. The layout checks, timing, IR drop, drc and the
own checks stand from R30, on the same files. The extra benches do not count
at a release (``--release``), where the design's own bench alone gives 28 of
30 at both levels. The bench's runs take 56 to 57 s under the command, over
the 40 s that it advises.
