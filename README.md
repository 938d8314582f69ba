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

**Status: not signed off.** Both levels route to GDS. The core passes 26
checks of the sign-off command and stays open on one DRC marker in the
deck's sample; the top has had no whole sign-off run, misses setup by
72.6 ps in a clean run and leaves router violations. `signoff/pending`
lists every open item with its figure. RTL freeze: the core's outline is
269.46 x 179.55 um (48,381 um2) at 62.0% placed utilization, and the top's
L-shaped die is 584.01 x 603.99 um less a 233.604 x 211.41 um notch
(303,350 um2).

## Targets

"Flow" is the flow's own timer after routing and extraction, with the
grade's derates; "sign-off" is `signoff run`. Runs are recorded in `runs/`,
with the commit each ran on; the README's figures stand at commit
`764eec8` and later unless a row names an earlier run.

| target | limit | measured | run |
|---|---|---|---|
| clock, core | 740.7 ps at SS, 0.63 V, 100 C | sign-off setup +8.3 ps; flow +5.0 ps at SS | R8, R7 |
| clock, top | 740.7 ps | flow -72.6 ps at SS in a clean run (+5.3 ps in R7) (open) | R9 |
| hold | at SS with aging, at FF without | core: sign-off +10.0 ps; top: flow +9.8 ps at FF | R8, R9 |
| sustained workload | 90% of one sample per 16 cycles per core | 97% (worst core, composited samples; 1 sample dropped) | bench `workload` |
| SLVT share | at most 32% of cells | core 12.4% (routed), top 1.4% (synthesized) | R3, R1 |
| core utilization | 62%, 3:2 outline | 62.0% placed in 269.46 x 179.55 um | R6 |
| clock-pin slew | 45 ps at every corner | core 43.2 ps worst at SS; top not measured | own check on R3 |
| skew | 60 ps in a core, 120 ps across levels | core 37.4 ps at SS; flat not measured on a routed top | own check on R3 |
| static IR drop | 2.5% a rail: 0.8% core + 1.7% top | core 0.42% VDD, 0.48% VSS; top not run | R8 |
| port budgets | ray 330 ps, load 370 ps, pixels 300 ps, APB 4.0 ns | in the SDC and timed by the flow at the top; not by sign-off | R9 |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top | core: 2 pieces on M4 (3.3 and 2.6 um); top: 40 pieces below M6 (open) | R7 |
| router violations | none | core 0; top 2,342 in a clean run (open) | R8, R9 |
| sign-off | SIGNOFF PASS at both levels | core: 26 passed, drc open; top: not run | R8 |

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
