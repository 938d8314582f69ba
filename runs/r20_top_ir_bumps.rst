R20: the top's IR drop fed from a bump array
============================================

``signoff run --only ir -j 4 --out build/signoff/rme_top_ir_bumps`` on the
layout of R19, with a configuration that adds the bump array of
``signoff/rme_top.bumps.toml`` as the feed points (the form that
``signoff/rme_top.toml`` takes from this run on), in 34 minutes:

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.30 % (at most 1.7)
          fail drop/VSS: 5.61 % (at most 1.7), 39.3 mV at u_core0 (161.802, 94.62)
          note: static, with ideal supplies: VDD at the 204 points of
               power.sources; VSS at the 173 points of power.sources

Why. The plan feeds the top from a bump array on M9, and the top's share of
the drop (1.7%) runs from the bumps to the core pins. R19 fed each rail over
the whole length of its M9 straps, which no package does. The array here
is 16 um bumps on a 50 um grid for each rail, the VSS grid offset by half a
pitch in x and y, each bump feeding the straps of its net under it
(``flow/top/bump_sources.py`` writes the points from the routed DEF). The
worst drop moves to the middle of the cores, where the analysis draws each
core's 192 mA.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - run
   * - whole M9 straps
     - 1.92%
     - 2.07%
     - R19
   * - bump array, 50 um a rail
     - 5.30%
     - 5.61%
     - R20

A diagnostic OpenROAD analysis of the placed grid alone (cores only,
not committed) read 3.84% and 2.57% with this array, and 3.23% and 2.19%
with 3.2 um M9 straps in place of 1.6 um, so wider M9 straps alone will not
close it; it reads 0.45 to 3 points below sign-off, so it only ranks
variants. The grid has to carry each core's current from its middle to
several bumps. This stays open in ``signoff/pending``.
