# Oroblanco-RME

Oroblanco-RME is the neural-radiance-field ray-marching engine of an automotive
AR head-up-display accelerator. The top level `rme_top` queues 128-bit ray
descriptors, dispatches them to four hardened ray cores (`rme_core`), puts the
finished 64-bit pixels back into input order and sends them through the notch
in the die to the display warp engine. Each core marches 64 rays through a
32x32x32 occupancy grid, encodes every sample with an eight-level hash table
behind a four-by-eight crossbar, runs a 20-32-4 INT8 MLP on 48 lanes and
composites front to back. The block is built on ASAP7 at 1.35 GHz with the
15-year automotive grade: 52,000 synthesized cells a core, 19,000 at the top,
and 55 SRAMs.

<img src="doc/img/rme_top_routed.png" width="360" alt="routed rme_top: four cores in a 2x2 cluster, the top's logic in the north-west block, the notch at the north-east">

**Status: not signed off.** Both levels route. The core passes every check of
the sign-off command except its static IR drop, one DRC marker and the run
record; the top has had no whole sign-off run yet and its routing leaves
router violations. `signoff/pending` lists every open item with its figure.

## Targets

Figures are from commit `0b9fa56` unless the row says otherwise. "Flow" means
the flow's own timer after routing and extraction, with the grade's derates;
"sign-off" means `signoff run` (runs in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| clock, core | 740.7 ps at SS, 0.63 V, 100 C | setup +5.0 ps at SS (flow); sign-off +9.3 ps setup, +9.8 ps hold on the R6 core | flow R7, sign-off R6 |
| clock, top | 740.7 ps | setup +5.3 ps at SS | flow R7 |
| hold | at SS with aging, at FF without | core +9.5 ps at FF, +26.9 ps at SS; top +14.2 ps at FF | flow R7 |
| sustained workload | 90% of one sample per 16 cycles per core | 97% (worst core, composited samples; 1 sample dropped) | bench `workload` |
| SLVT share | at most 32% of cells | core 12.4% (routed), top 1.4% (synthesized) | own check, R1 |
| core utilization | 62%, 3:2 outline | 62.0% placed in 269.46 x 179.55 um | R6 |
| clock-pin slew | 45 ps at every corner | core 43.2 ps worst at SS (R3 core); top not measured | own check |
| skew | 60 ps in a core, 120 ps across levels | core 37.4 ps at SS (R3 core); flat not measured on a routed top | own check |
| static IR drop | 2.5% a rail: 0.8% core + 1.7% top | core 2.54% VDD, 2.33% VSS on the first grid (open) | sign-off R6 |
| port budgets | ray 330 ps, load 370 ps, pixels 300 ps, APB 4.0 ns | in the SDC; timed at the top by the flow only | flow R7 |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top | core: 2 pieces on M4 (3.3 and 2.6 um); top: 40 pieces below M6 (open) | flow R7 |
| router violations | none | core 0; top 1,332 (open) | flow R7 |
| sign-off | SIGNOFF PASS at both levels | core: FAIL on ir, drc, record; top: not run | sign-off R6 |

## The grade

`flow/grade.tcl` reads the installed kit at build time and writes
`build/grade/`. It only tightens what the kit gives.

| item | value |
|---|---|
| late derate at SS | 1.05 x 1.07 = 1.1235 on cell and wire delays (OCV and aging) |
| early derate at SS | 0.95 |
| derates at TT and FF | 1.05 late, 0.95 early, no aging |
| SRAM views (typical only) | a further 10% (1.2359 late at SS) |
| maximum transition | 70 ps on data nets, 45 ps on clock nets |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top |
| uncertainty | 25 ps setup, 10 ps hold |

The SDC of every mode sources the grade, so the sign-off command's own timing
runs apply the aging derate at SS. Setup is checked at SS with it, and hold at
SS with it and at FF without it.

## Building

Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts.
Besides it the build needs OpenROAD with OpenSTA, Yosys, Verilator, KLayout,
Python 3, Tcl and the ASAP7 platform under `$FLOW_HOME`, and the team's own
synthesis, place-and-route, simulation and equivalence tools, which
`tools/README.rst` names with their versions and steps.

```
make ci          # the test command: what CI runs
make route-core  # grade, synthesis and the core's flow to a routed database
make gds-top     # the top to GDS (the core first)
make signoff     # every level to GDS, the sign-off command, the own checks
```

`make ci` checks the design description, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, and beside it the flow at
full size through detailed routing at both levels, the early sign-off and
the floorplan checks on the placed databases, `flow/ci_gate.py` (no negative
slack or router violation that `signoff/pending` does not list) and the
equivalence of each level's last netlist to the RTL. It prints
`N passed, N failed`.

The project's own checks (`checks/`) cover what the sign-off command does
not measure: clock-tree slew against 45 ps, skew, the SLVT share, clock trunk
layers, flat timing across the hierarchy, the IR drop summed over the
levels, the scan flush through every chain and a four-state start. Each is
seen to fail on a bad input by `make own-checks-selftest`.

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and behaviour, to verify from
- `doc/design_review.rst`: faults found in the plan and the runs that cover them
- `model/README.rst`: the reference model and its rate figures
- `tb/README.rst`: the testbench runs
- `runs/`: the run table and records
