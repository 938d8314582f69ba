R13: the final top, every check but the RTL-only ones and drc
=============================================================

``signoff run signoff/rme_top.toml -j 6 --only gatesim,size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,levels,goals`` on the top of
commit ``d5ebf5e`` (port buffers put back by the ECO rounds, the M7 pair over
the cores' middles) with the GDS of ``a6edf37`` and the shift SDC of
``821b08a``, over the signed-off core of R11. The RTL-only checks (lock,
design, bench, coverage, mutants) passed in R12 and in CI on this RTL; drc ran
alone (R14). What the run printed (notes left out):

::

    PASS  size, structure, equiv, rtl, gatesim, crossings, placement, grid,
          lvs (7 of 7), parasitics, corners, power, macros
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: paddr[6], pix_ready
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.000887 ns, load_data[0] to u_load_path.out_data[0]$_DFF_P_/D;
               1 of 16052 endpoints miss
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.106 % (at most 1.7), 14.7 mV at u_core1 (443.034, 95.26)
          fail drop/VSS: 6.7084 % (at most 1.7), 47 mV at u_core3 (443.034, 286.05)
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 1 ... _07603_ and inst:u_reorder.g_bank[0].u_sram.u_macro at 331.854 449.631 um
    PASS  levels, constrained, clocks, exceptions, sdc
    ERROR goals        bench_sample_rate_pct: this run measured no figure (the bench is not among its checks)
    figures: synth_cells=19210 die_area_um2=3.5274e+05 cell_area_um2=6232.1 power_mw=569.34
      period_ns=0.7407 setup_slack_ns=-0.000887 hold_slack_ns=0.008279
    SIGNOFF FAIL rme_top (not signed off): 18 passed; failed: routing, ir, slack, electrical, goals

Against R12: LVS passes now that the core's cells keep their own drawing in
the top's GDS; the shift hold misses are gone (the reset pins timed on clk);
16 of the 18 bare input ports have their buffers back, and two ports whose
nets reach a buffer and other cells as well do not; the M7 pair cut VDD's
drop from 5.91% to 2.11% and left VSS's unchanged, a cause not yet found.
The functional setup miss of 0.887 ps is a load input into the load path,
whose registers are fenced beside the ports; the flow's own timer read
+5.1 ps for it.

The project's own checks on this layout (``make -f checks/checks.mk`` with
the netlist and SPEF files of this run): skew across the hierarchy 81.3 ps at
SS, 53.7 ps at TT, 50.6 ps at FF (pass, 120 ps); SLVT 13.3% in the core and
9.0% at the top (pass); the scan flush through all 20 chains of the top and
4 of the core (pass); the four-state start (pass); clock slew 56.6 ps at SS
on a repeater of the cores' trunk (fail); trunk layers, 188 faults at the top
and 24 in the core (fail); flat timing, setup -18.8 ps at SS on the same load
input (fail, the budgets counting from the mean of all 62,261 registers);
and the IR drop summed over the levels, VDD 0.530% + 2.106% = 2.636% and
VSS 0.469% + 6.708% = 7.177% against 2.5% (fail). The goal of the sustained
rate was measured by the bench in R12 (97%) and in CI on this RTL, not here.
The routing marker is the router's own last marker at that SRAM pin edge..
