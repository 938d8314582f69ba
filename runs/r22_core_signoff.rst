R22: the core signed off again from a clean build
==================================================

``signoff run signoff/rme_core.toml -j 6 --record`` on a core built from an
empty ``build/`` on a newly set-up machine (grade, synthesis and the whole
flow), from the sources of commit ``d00d913``, whose core inputs are those
of R18. The run took 65 minutes. What it printed (notes left out):

::

    PASS  lock, size, structure, design, placement, crossings, grid, equiv,
          bench, coverage, lvs, electrical (13 of 13), parasitics,
          slack (36 of 36), corners, rtl, exceptions, constrained, clocks,
          sdc, macros, routing, power, gatesim, ir, drc, mutants, goals
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rme_core: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

Every figure equals R18's: setup +5.171 ps, hold +5.813 ps, 13,326 um2 of
cells, 565,370 um of wire, 134.55 mW, IR drop 0.52243% on VDD (3.66 mV at
load_slew40998) and 0.46571% on VSS (3.26 mV at clkbuf_leaf_301_clk), so the
written figures in ``runs/signoff.csv`` did not change. The core's flow is
deterministic at its fixed thread count, and its layout rebuilds from the
committed files.
